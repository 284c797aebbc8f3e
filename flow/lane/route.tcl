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

# Page-bank pins from M4 only
# The M4 supply rails of a page bank stop 0.024 um behind its pins. A V4 dropped onto a pin beside a rail
# from an M5 track over the bank, with its min-area patch, broke the spacing to that rail in every trial, and
# neither a second call nor a rip-up mended it. M5 is therefore blocked over the strip inside each page
# bank's pin edge, so these pins are entered on M4 from the channel.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  }
}

# A first call that ends with violations left is followed by a second one, which starts anew from those
# wires. What is left after that goes to the ECO stage.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report
set count [violations $drc_report]
puts "detailed routing call 1: $count violations"
file copy -force $drc_report $reports/route_drc_call1.rpt
if {$count > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $drc_report -droute_time_limit 300
  puts "detailed routing call 2: [violations $drc_report] violations"
}

check_stage tru_lane route $reports {routed}
write_db $::env(LANE_DIR)/5_2_droute.odb
