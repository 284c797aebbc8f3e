# Top global routing, repair on its wires, and the overflow

source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/top/band.tcl
read_repair_corners
read_db $::env(TOP_BUILD)/6_cts.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# Layers
# M8 and M9 carry only the supply grid. Over the lanes only M6 and M7 are
# free, so the band's nets keep the layers that placement gave them.
set_routing_layers -signal M2-M7 -clock M2-M7

# The north strip is 600 um long and 20 um high, so nearly every net runs
# east to west on M2, M4 and M6. A uniform adjustment of 0.3 overflowed those
# layers by 3,200 edges; pin access keeps a reserve on M2 only.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.0
hold_crossings_high

global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing

# Tree balance on routed wires
# Placement estimates price every clock wire as M5, so the south relays,
# whose feed crosses the lanes on M7, came out 40 to 60 ps early once routed.
# The top's trees are balanced again on global routes.
set lane_latency $::env(LANE_LATENCY)
set view_latency [lane_view_latency [lane_libs SS]]
if {$view_latency ne ""} {
    set lane_latency $view_latency
}
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == tru_lane"] -filter "name == clk"]
set lane_arrival [expr {[mean_arrival $lane_pins] + $lane_latency}]
set roots [lmap inst [$block getInsts] {
    if {![regexp {^top_clock_((north|relay)_[0-9]+|request)$} [$inst getName]]} continue
    $inst getName
}]
global_route -start_incremental
balance_top_trees $roots $lane_arrival BUFx4_ASAP7_75t_L \
    {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_before_repair.rpt
report_worst_slack -min >> $reports/groute_before_repair.rpt

# Repair on the routes, hold with scan_en free as after the tree
repair_design
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
hold_crossings_high
join_south_strip
detailed_placement

# Routes again from scratch: the incremental update after repair left a few
# edges over by one track near the APB pins, which a full run clears.
file delete $reports/groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt

# Reports at SS, global route wires
estimate_parasitics -global_routing
report_design_area > $reports/groute_area.rpt
report_worst_slack -max > $reports/groute_timing.rpt
report_worst_slack -min >> $reports/groute_timing.rpt
report_tns >> $reports/groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt

# Overflow: the congestion report lists every congested edge
set overflow 0
if {[file exists $reports/groute_congestion.rpt]} {
    set file [open $reports/groute_congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "global routing: $overflow congested edges"
set record [open $reports/groute_overflow.rpt w]
puts $record "$overflow congested edges"
close $record
if {$overflow} {
    stage_fail "global routing leaves $overflow congested edges ($reports/groute_congestion.rpt)"
}
check_stage tru groute $reports {constraints placement supply slack}

write_guides $::env(TOP_BUILD)/route.guide
write_db $::env(TOP_BUILD)/7_1_groute.odb
