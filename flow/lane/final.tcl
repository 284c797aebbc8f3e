# Fill, final database and netlist, extraction and timing at the slow and fast corners

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_lane_corners {SS FF}
read_db $::env(LANE_ROUTED)
set ::clock_tree_built 1
read_checked_sdc constraints/tru_lane_func.sdc
set_propagated_clock [all_clocks]

set lane_dir $::env(LANE_DIR)
set reports $lane_dir/reports
file mkdir $reports

# The hard placement blockages at the slice banks' read-data pins have done their work once the cells are
# placed. The filler leaves blocked sites empty, and a row cut there leaves wells without a tap, so they go
# before the fill.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Plain fillers only, of every flavour so that each implant gets its own: decap cells put in after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches. They take their
# final names only once the checks below have passed.
write_db $lane_dir/6_final.odb.new
write_def $lane_dir/6_final.def.new
write_verilog $lane_dir/6_final.v

# Extraction keeps going over shorts that the router left, so that a layout taken on past a failed route
# stage can still be timed. A clean route has none.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $lane_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $lane_dir/6_final.spef
}

# reports
set timing $reports/final_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_corner_timing $timing {ss ff}
report_gate_enables $timing {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
report_flavours $timing
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold.rpt

check_stage tru_lane final $reports {constraints placement supply slack routed}

file rename -force $lane_dir/6_final.odb.new $lane_dir/6_final.odb
file rename -force $lane_dir/6_final.def.new $lane_dir/6_final.def
