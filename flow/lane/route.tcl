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

# The router ends its first call once a round gains little, with a few hundred violations left in the
# crowded corridor under the slice. A second call starts anew from those wires and usually clears them.
# What is left after that goes to the ECO stage.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report
set count [violations $drc_report]
puts "detailed routing call 1: $count violations"
if {$count > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report -droute_time_limit 300
  puts "detailed routing call 2: [violations $drc_report] violations"
}

check_stage tru_lane route $reports {routed}
write_db $::env(LANE_DIR)/5_2_droute.odb
