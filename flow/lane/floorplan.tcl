# Lane outline, rows and tracks

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_asap7_libs SS $::env(LANE_MACRO_LIBS)
read_verilog $::env(LANE_DIR)/1_synth.v
link_design tru_lane

# The outline is sized for 63% utilization once placed, and its width makes eight lanes and the strips of the
# top a 2:1 die. Sizes are on a 0.432 um step in x
# and 2.16 um in y, so that lanes side by side keep sites, rows and the M4/M5 tracks in step.
set die_width 63.936
set die_height 278.64
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# what the netlist fills now, before taps, scan, buffers and repair
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%% before growth" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(LANE_DIR)/2_1_floorplan.odb
