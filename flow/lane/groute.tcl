# Global routing on M2 to M5, antenna check and repair on the global routes

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_lane_corners {SS FF}
read_db $::env(LANE_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_lane_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set reports $::env(LANE_DIR)/reports
file mkdir $reports

# route
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.05
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_before_repair.rpt
report_worst_slack -min >> $reports/groute_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# Routed, the hold buffers of the first pass made some paths into the far banks up to 45 ps late, so setup is
# repaired once more on the new routes, with the hold buffers kept.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# The kit's technology LEF has no antenna rules and no diode cell, so the check runs alone.
check_antennas -report_file $reports/groute_antenna.rpt

estimate_parasitics -global_routing
set timing $reports/groute_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_corner_timing $timing {ss ff}
report_gate_enables $timing {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
report_flavours $timing

check_stage tru_lane groute $reports {constraints placement supply slack}

write_db $::env(LANE_DIR)/5_1_groute.odb
