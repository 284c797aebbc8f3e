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

# A development run routes only a global route that nearly meets timing,
# within ROUTE_GATE of the period at SS. CI leaves ROUTE_GATE empty and
# routes every time.
if {$::env(ROUTE_GATE) ne ""} {
    set file [open $reports/groute_slack.rpt]
    regexp {worst setup slack (-?[0-9.]+) ps} [read $file] -> groute_setup
    close $file
    if {$groute_setup < -$::env(ROUTE_GATE) * 714} {
        error "global route misses setup by [expr {-$groute_setup}] ps, too far for detailed routing"
    }
}

set_routing_layers -signal M2-M7 -clock M2-M7
read_guides $::env(TOP_BUILD)/route.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/droute_drc.rpt -verbose 1

# Antennas on the detailed routes
set antenna_count [check_antennas -report_file $reports/droute_antenna.rpt]
set record [open $reports/droute_antenna_summary.rpt w]
puts $record "antenna violations on detailed routes: $antenna_count"
close $record
if {$antenna_count && [pending_reason tru antenna] eq ""} {
    stage_fail "$antenna_count antenna violations ($reports/droute_antenna.rpt)"
}

# The database and DEF are written before extraction, which drops the
# router's patches. They take their final names once the checks have passed.
write_db $::env(TOP_BUILD)/7_route.odb.new
write_def $::env(TOP_BUILD)/7_route.def.new

# Timing at SS and FF on extracted wires
# The extraction reaches timing through its SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/7_route.spef
read_corner_spef $::env(TOP_BUILD)/7_route.spef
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

# Figures for CI
set drc_count 0
if {[file exists $reports/droute_drc.rpt]} {
    set file [open $reports/droute_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set hold_buffers 0
set hold_area 0
set top_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr top_area $area
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        incr hold_area $area
    }
}
set record [open $reports/droute_figures.rpt w]
puts $record [format "worst over SS and FF: setup %.1f ps, hold %.1f ps; %d DRC violations, %d unrouted nets; %d slew, %d capacitance, %d fan-out violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] $drc_count $unrouted \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set square_micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts $record [format "hold buffers %d, %.1f um2, %.1f%% of the top's cell area (%.0f um2)" $hold_buffers \
    [expr {$hold_area / $square_micron}] [expr {100.0 * $hold_area / $top_area}] [expr {$top_area / $square_micron}]]
close $record

# Slack is judged after the ECO that follows, and only recorded here.
set record [open $reports/droute_slack.rpt w]
puts $record [format "worst setup slack %.1f ps, worst hold slack %.1f ps before the ECO" [sta::worst_slack -max] [sta::worst_slack -min]]
close $record
check_stage tru droute $reports {constraints placement supply routed drc} $reports/droute_drc.rpt

file rename -force $::env(TOP_BUILD)/7_route.odb.new $::env(TOP_BUILD)/7_route.odb
file rename -force $::env(TOP_BUILD)/7_route.def.new $::env(TOP_BUILD)/7_route.def
