# Placed lane at the slow corner: timing, area, scan enable tree and congestion

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_asap7_libs SS $::env(LANE_MACRO_LIBS)
read_db $::env(LANE_DIR)/3_3_place.odb
read_sdc constraints/tru_lane_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $::env(LANE_DIR)/reports
file mkdir $reports

# timing
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout} >> $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# area and utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  regsub {x[0-9p]+(DC)?_ASAP7_75t_\w+$} $name {} kind
  dict incr counts "vt $flavour"
  dict incr counts "kind $kind"
}
set file [open $reports/place_area.rpt w]
puts $file [format "core %.1f um2, cells %.1f, taps %.1f, macros %.1f, utilization %.1f%%" $core_area $cell_area \
  $tap_area $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach key [lsort [dict keys $counts]] {
  puts $file [format "%-28s %7d" $key [dict get $counts $key]]
}
close $file

# scan enable tree: walk from the port through buffers, and take the largest fan-out and the SE pins reached
set widest 0
set reached 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en: tree reaches $reached SE pins, largest fan-out $widest"

# Congestion from a trial global route that is not kept. The clock has no tree yet, so its net is taken out of
# the route as a special net, where it would otherwise read as one wire to 9,500 pins.
[$block findNet clk] setSpecial
set_routing_layers -signal M2-M5
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion
