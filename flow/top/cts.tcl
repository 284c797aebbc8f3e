# Top clock trees below the H-tree, balance to the lanes, timing repair

source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/top/band.tcl
read_repair_corners
read_db $::env(TOP_BUILD)/6_1_htree.odb
read_checked_sdc constraints/tru_func.sdc
set_wire_values
# From the tree on, repair may size the rising-edge scan flops: at x1 RVT
# the admission check's row registers took 135 ps from clock to output.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFASRHQN*}

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# The platform prices clock wires at 51 ohm/um, nearly three times M5, which
# the tree's upper levels are routed on or above.
set_wire_rc -clock -layer M5

# Trees for the top's own flops, one below each tap root and one for the
# request arbiter, and for pclk
# The relays in the south strip drive their few dozen flops directly: the
# tree builder would place its buffers outside the strip's fence.
set top_nets [lmap net [get_nets {top_clock_north_*_out top_clock_request_out}] { get_full_name $net }]
set apb_clock [[[$block findBTerm pclk] getNet] getName]
# The trees take SLVT buffers, as the lane's own tree does, so that they
# speed up at FF nearly as much as the lanes' registers.
clock_tree_synthesis -clk_nets [concat $top_nets [list $apb_clock]] \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance to the lanes at SS and FF
set lane_arrivals [lane_register_arrivals {SS FF}]
set roots [lmap inst [$block getInsts] {
    if {![regexp {^top_clock_((north|relay)_[0-9]+|request)$} [$inst getName]]} continue
    $inst getName
}]
set delay_buffers [balance_top_trees $roots $lane_arrivals {estimate_parasitics -placement}]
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

# Setup only
# Hold waits for global routing, where the trees are balanced again on
# routed wires. Hold buffers added here, against placement estimates of the
# clock, stayed on paths that no longer needed them.
hold_crossings_high
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
hold_crossings_high
join_south_strip
detailed_placement
check_placement -verbose

# Reports over SS and FF
# Hold is left to global routing, so this stage checks no slack and only
# records it.
estimate_parasitics -placement
report_design_area > $reports/cts_area.rpt
report_worst_slack -max > $reports/cts_timing.rpt
report_worst_slack -min >> $reports/cts_timing.rpt
report_tns >> $reports/cts_timing.rpt
report_clock_skew >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_paths.rpt

set record [open $reports/cts_slack.rpt w]
puts $record [format "worst setup slack %.1f ps, worst hold slack %.1f ps before hold repair" [sta::worst_slack -max] [sta::worst_slack -min]]
close $record

check_stage tru cts $reports {constraints placement supply}

write_db $::env(TOP_BUILD)/6_cts.odb
