# Lane clock tree from the north clk pin, then setup and hold repair

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_lane_corners {SS FF}
read_db $::env(LANE_DIR)/3_3_place.odb
read_checked_sdc constraints/tru_lane_func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set reports $::env(LANE_DIR)/reports
file mkdir $reports

# The tree builder would give the sixteen register files a tree of their own, clocked well before the flops
# beside them. Their port gates leave the clock net here and join the register tree afterwards.
set bank_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
    set clock_pin [[$gate getInst] findITerm CLK]
    lappend bank_gates [list $inst $pin $clock_pin]
    $clock_pin disconnect
  }
}

# The platform prices clock wires at 51 ohm/um. The upper levels of the tree run on M5, which has 19.
# The tree is built of SLVT buffers, because with LVT ones the register files came 14 ps over the 300 ps that
# the lane may take from its clk pin at SS.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -max_skew 40

# Each port gate of a register file sits beside its clock pin and is fed from the net above the nearest leaf
# buffer, so that the register file sees its clock about when the flops do. Hung on a leaf directly, the
# banks came 30 ps after the flops. One pin loads 25 fF, which the largest gate drives with a short wire.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  dict set leaves [$net getName] [lrange [[$driver getInst] getLocation] 0 1]
}
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach entry $bank_gates {
  lassign $entry bank pin clock_pin
  lassign [[$bank findITerm $pin] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  dict for {name place} $leaves {
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
  set gate [$clock_pin getInst]
  $gate swapMaster $gate_master
  [[$bank findITerm $pin] getNet] setSigType CLOCK
  $clock_pin connect [[$leaf_buffer findITerm A] getNet]
  $gate setLocation [expr {$pin_x - 2000}] [expr {$pin_y - 500}]
  $gate setPlacementStatus PLACED
}
global_connect
puts "clock tree: [dict size $leaves] leaf nets, [llength $bank_gates] register-file port gates"

detailed_placement

# The SDC is read again so that the port delays count from the mean arrival at the flops.
set ::clock_tree_built 1
read_checked_sdc constraints/tru_lane_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt
report_corner_timing $reports/cts_before_repair.rpt {ss ff}

# setup
repair_timing -setup -setup_margin 10
detailed_placement

# Hold is repaired with scan_en free, so that the shift paths from flop to flop get their buffers too. The
# margin covers the 4 to 6 ps by which hold inside the lane reads worse in flat timing at the top.
set area_before [rsz::design_area]
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set hold_area [expr {([rsz::design_area] - $area_before) * 1e12}]
detailed_placement
check_placement -verbose

# reports at both corners
estimate_parasitics -placement
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set record [open $reports/cts_hold.rpt w]
puts $record [format "hold buffers %d, %.1f um2, %.2f%% of the standard-cell area (%.0f um2, taps and register files left out)" \
  $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
close $record
report_design_area > $reports/cts_area.rpt
report_flavours $reports/cts_area.rpt
set timing $reports/cts_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_corner_timing $timing {ss ff}
report_gate_enables $timing {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_paths.rpt

check_stage tru_lane cts $reports {constraints placement supply slack}

write_db $::env(LANE_DIR)/4_1_cts.odb
