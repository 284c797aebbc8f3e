# Top clock trees below the H-tree, balance to the lanes, timing repair

source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/top/band.tcl
read_repair_corners
read_db $::env(TOP_BUILD)/6_1_htree.odb
read_checked_sdc constraints/tru_func.sdc
set_wire_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# The platform prices clock wires at 51 ohm/um, nearly three times M5, which
# the tree's upper levels are routed on or above.
set_wire_rc -clock -layer M5

# Trees for the top's own flops, one below each tap root and one for the
# request arbiter, and for pclk
# The relays in the south strip drive their few dozen flops directly: the
# tree builder would place its buffers outside the strip's fence.
set top_nets [lmap net [get_nets {top_clock_north_* top_clock_request}] { get_full_name $net }]
set relay_nets [lmap net [get_nets top_clock_relay_*] { get_full_name $net }]
set apb_clock [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets [concat $top_nets [list $apb_clock]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance to the lanes
# A lane register sees its clock the lane's own insertion delay after its
# pin, so the top's trees are delayed to match.
set lane_latency $::env(LANE_LATENCY)
set view_latency [lane_view_latency [lane_libs SS]]
if {$view_latency ne ""} {
    set lane_latency $view_latency
}
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == tru_lane"] -filter "name == clk"]
set lane_arrival [expr {[mean_arrival $lane_pins] + $lane_latency}]
puts [format "lane registers: pins at %.1f ps, registers at %.1f ps" [mean_arrival $lane_pins] $lane_arrival]
set delay_buffers [balance_top_trees [concat $top_nets $relay_nets] $lane_arrival BUFx4_ASAP7_75t_L \
    {estimate_parasitics -placement}]
puts "delay buffers: $delay_buffers"
join_south_strip
detailed_placement

# Timing with the built tree
# The SDC is read again so that the port budgets count from the registers'
# mean arrival.
set ::clock_tree_built 1
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# Setup, then hold
# Hold is repaired with scan_en free, so that shift paths from one flop to
# the next get their buffers too; capture and shift share every hold buffer.
hold_crossings_high
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
hold_crossings_high
join_south_strip
detailed_placement
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set hold_area [expr {[rsz::design_area] - $area_before}]
join_south_strip
detailed_placement
check_placement -verbose

# Reports at SS
estimate_parasitics -placement
set top_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set top_area [expr {$top_area + [[$inst getMaster] getArea]}]
    }
}
set top_area [expr {$top_area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
set record [open $reports/cts_hold.rpt w]
puts $record [format "hold buffers %d, %.1f um2, %.1f%% of the top's cell area (%.0f um2)" \
    $hold_buffers [expr {$hold_area * 1e12}] [expr {100 * $hold_area * 1e12 / $top_area}] $top_area]
close $record
report_design_area > $reports/cts_area.rpt
report_worst_slack -max > $reports/cts_timing.rpt
report_worst_slack -min >> $reports/cts_timing.rpt
report_tns >> $reports/cts_timing.rpt
report_clock_skew >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_paths.rpt

check_stage tru cts $reports {constraints placement supply slack}

write_db $::env(TOP_BUILD)/6_cts.odb
