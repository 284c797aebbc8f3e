# Slew on the extracted wires of the final lane with scan_en free

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_lane_corners {SS FF}
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/6_final.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_lane_func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $lane_dir/6_final.spef
}
set reports $lane_dir/reports
set block [ord::get_db_block]

# scan_en is held at 0 in func mode, so repair on estimated wires passed its
# tree by, and sign-off, which checks slew in both modes, found the nine
# loads of rebuffer2550 at 321 ps against 320 (extraction here 326 ps, the
# global-route estimate 247 ps). With scan_en free, the driver of every pin
# over the limit takes the SLVT flavour of its footprint. Place and wires
# stay, so the database keeps the router's patches and the SPEF stays valid.
unset_case_analysis [get_ports scan_en]
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins [lmap line [split [read $file] "\n"] {
    expr {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] ? $pin : [continue]}
  }]
  close $file
  return $pins
}

set faster {}
foreach pin [slew_violators $reports/final_electrical_before.rpt] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [lsearch -exact $faster [$inst getName]] >= 0} continue
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> footprint]} continue
    $inst swapMaster [[ord::get_db] findMaster ${footprint}_ASAP7_75t_SL]
    lappend faster [$inst getName]
  }
}
puts "drivers made SLVT for slew with scan_en free: [llength $faster] [lrange $faster 0 9]"

set_case_analysis 0 [get_ports scan_en]

# The final stage's outputs again, with the new flavours
if {[llength $faster]} {
  write_db $lane_dir/6_final.odb
  write_def $lane_dir/6_final.def
  write_verilog $lane_dir/6_final.v
}

unset_case_analysis [get_ports scan_en]
set left [slew_violators $reports/final_electrical_after.rpt]
if {[llength $left]} {
  stage_fail "[llength $left] pins over the slew limit with scan_en free, e.g. [lindex $left 0] ($reports/final_electrical_after.rpt)"
}
check_stage tru_lane electrical $reports {}
