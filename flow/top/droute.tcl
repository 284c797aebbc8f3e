# Top detailed routing

source flow/top/views.tcl
source flow/common/checks.tcl
read_repair_corners
read_db $::env(TOP_BUILD)/7_1_groute.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
set_wire_values

set reports $::env(TOP_BUILD)/reports

# Detailed routing only follows a global route that nearly meets timing:
# within 5% of the period at SS.
set file [open $reports/groute_slack.rpt]
regexp {worst setup slack (-?[0-9.]+) ps} [read $file] -> groute_setup
close $file
if {$groute_setup < -0.05 * 714} {
    error "global route misses setup by [expr {-$groute_setup}] ps, too far for detailed routing"
}

set_routing_layers -signal M2-M7 -clock M2-M7
read_guides $::env(TOP_BUILD)/route.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/droute_drc.rpt -verbose 1

# Timing at SS on extracted wires
# The extraction reaches timing through its SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/7_route.spef
read_spef $::env(TOP_BUILD)/7_route.spef
report_design_area > $reports/droute_area.rpt
report_worst_slack -max > $reports/droute_timing.rpt
report_worst_slack -min >> $reports/droute_timing.rpt
report_tns >> $reports/droute_timing.rpt
report_clock_skew >> $reports/droute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/droute_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/droute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/droute_hold.rpt

# Request path: mreq_ready into the skid, and the skid's free count north
report_checks -path_delay max -from [get_ports mreq_ready] -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/droute_request_ready.rpt
report_checks -path_delay max -from [get_cells u_req_skid.free_entries*] -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/droute_request_space.rpt

check_stage tru droute $reports {constraints placement supply slack routed drc} $reports/droute_drc.rpt

write_db $::env(TOP_BUILD)/7_route.odb
write_def $::env(TOP_BUILD)/7_route.def
