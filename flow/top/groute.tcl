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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFASRHQN*}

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
# The top's trees are balanced again on global routes, at SS and FF.
set lane_arrivals [lane_register_arrivals {SS FF}]
set roots [lmap inst [$block getInsts] {
    if {![regexp {^top_clock_((north|relay)_[0-9]+|request)$} [$inst getName]]} continue
    $inst getName
}]
global_route -start_incremental
balance_top_trees $roots $lane_arrivals \
    {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
global_route -end_incremental

# The port budgets count from a register near the mean arrival, which the
# balance has moved, so the SDC picks its reference register again.
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_before_repair.rpt
report_worst_slack -min >> $reports/groute_before_repair.rpt

# Repair on the routes
# Hold is repaired here alone, once the trees are balanced at both corners,
# and with scan_en free so that shift paths from one flop to the next get
# their buffers too. Capture and shift share every hold buffer.
repair_design
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

# Hold repair slows launch flops and gates that setup paths share, which
# cost 40 ps at SS, so setup is repaired once more, and hold after it where
# faster flops broke it again.
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2
set_case_analysis 0 [get_ports scan_en]
hold_crossings_high
join_south_strip
detailed_placement

# The report also flags edges whose demand reaches their capacity without
# passing it. With the gated lanes one such M2 edge in the north strip
# (16 of 16 tracks) stayed flagged through every reserve, and detailed routing
# left no violation there, so only an edge with more wires than tracks counts
# as overflow.
#
# Routes again from scratch: the incremental update after repair left a few
# edges over by one track near the APB pins, which a full run clears. The
# router keeps the markers of an earlier route and writes them into the next
# route's report, so they are dropped first.
# If the full runs still leave an edge over, M2's reserve for pin access is
# cut from 0.25 to 0.2 for two more: the south relays' leaf buffers left one
# M2 edge at the north edge over by a track (148 x 303 um), which 200
# iterations at 0.25 did not clear and one run at 0.2 did.
set overflow 0
foreach {reserve iterations} {0.25 50 0.25 100 0.2 50 0.2 100} {
    set_global_routing_layer_adjustment M2 $reserve
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $reports/groute_congestion.rpt
    global_route -congestion_iterations $iterations -allow_congestion -verbose \
        -congestion_report_file $reports/groute_congestion.rpt
    set overflow 0
    if {[file exists $reports/groute_congestion.rpt]} {
        set file [open $reports/groute_congestion.rpt]
        set text [read $file]
        close $file
        set edges [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
        if {[llength $edges] / 3 != [regexp -all -line {^violation type} $text]} {
            stage_fail "$reports/groute_congestion.rpt has an edge without its capacity and usage"
        }
        foreach {match capacity usage} $edges {
            if {$usage > $capacity} {
                incr overflow
            }
        }
    }
    if {!$overflow} break
}
puts "global routing: M2 reserve $reserve at the last run"

# Antennas on the global routes
# The kit's technology LEF holds no antenna rules, so the check is expected
# to find nothing; it runs so that a kit with rules is caught here.
set antenna_before [check_antennas -report_file $reports/groute_antenna.rpt]
set diodes 0
if {$antenna_before} {
    set diodes [llength [repair_antennas -ratio_margin 30]]
    detailed_placement
}
set antenna_after [check_antennas -report_file $reports/groute_antenna_after.rpt]
set record [open $reports/groute_antenna_summary.rpt w]
puts $record "antenna violations on global routes: $antenna_before before repair, $diodes diodes, $antenna_after after"
close $record
if {$antenna_after && [pending_reason tru antenna] eq ""} {
    stage_fail "$antenna_after antenna violations after repair ($reports/groute_antenna_after.rpt)"
}

# Reports over SS and FF, global route wires
estimate_parasitics -global_routing
set top_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set top_area [expr {$top_area + [[$inst getMaster] getArea]}]
    }
}
set top_area [expr {$top_area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + [[$inst getMaster] getArea]}]
    }
}
set hold_area [expr {$hold_area / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
set record [open $reports/groute_hold.rpt w]
puts $record [format "hold buffers %d, %.1f um2, %.1f%% of the top's cell area (%.0f um2)" \
    $hold_buffers $hold_area [expr {100 * $hold_area / $top_area}] $top_area]
close $record
report_design_area > $reports/groute_area.rpt
report_worst_slack -max > $reports/groute_timing.rpt
report_worst_slack -min >> $reports/groute_timing.rpt
report_tns >> $reports/groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold_paths.rpt

# Overflow: edges of the congestion report with more wires than tracks
puts "global routing: $overflow congested edges"
set record [open $reports/groute_overflow.rpt w]
puts $record "$overflow congested edges"
close $record
if {$overflow} {
    stage_fail "global routing leaves $overflow congested edges ($reports/groute_congestion.rpt)"
}
# Slack here is read on global routes, before detailed routing and the post-route ECO, so it is recorded and judged only after the last ECO round and in the
# final stage.
set record [open $reports/groute_slack.rpt w]
puts $record [format "worst setup slack %.1f ps, worst hold slack %.1f ps, not judged at this stage" [sta::worst_slack -max] [sta::worst_slack -min]]
close $record
check_stage tru groute $reports {constraints placement supply}

write_guides $::env(TOP_BUILD)/route.guide
write_db $::env(TOP_BUILD)/7_1_groute.odb
