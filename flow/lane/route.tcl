# Detailed routing

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_lane_corners {SS FF}
read_db $::env(LANE_DIR)/5_1_groute.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_lane_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set reports $::env(LANE_DIR)/reports
file mkdir $reports
set drc_report $reports/route_drc.rpt

proc violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# The router ends a call once a round gains little, which left about 450 violations at the corners of the
# banks. Two further calls with a time limit start anew from the wires they find and took that to about 45.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report
for {set call 2} {$call <= 3 && [violations $drc_report] > 0} {incr call} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report -droute_time_limit 300
  puts "detailed routing call $call: [violations $drc_report] violations"
}

# The last violations don't move while their wires stay, so the signal nets named in them lose their
# wires and are routed again, up to three times.
for {set round 1} {$round <= 3 && [violations $drc_report] > 0} {incr round} {
  set file [open $drc_report]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
  close $file
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report -droute_time_limit 300
  puts "rerouting round $round: $cleared nets cleared, [violations $drc_report] violations"
}

# The routed database is kept for inspection when the checks fail.
write_db $::env(LANE_DIR)/5_2_route_unchecked.odb
check_stage tru_lane route $reports {routed drc} $drc_report
file rename -force $::env(LANE_DIR)/5_2_route_unchecked.odb $::env(LANE_DIR)/5_2_route.odb
