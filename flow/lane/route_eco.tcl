# Routing ECO on the routed lane: the router's last violations are routed again with their nearest neighbours

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/lane/corners.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_lane_corners {SS FF}
read_db $::env(LANE_DIR)/5_2_droute.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_lane_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(LANE_DIR)/reports
set drc_report $reports/route_eco_drc.rpt
set round_report $reports/route_eco_round.rpt
set unchecked $::env(LANE_DIR)/5_2_route_unchecked.odb
file copy -force $reports/route_drc.rpt $drc_report

proc markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text
}

# Signal nets named in a marker, and those with a wire shape within a few tracks of one
proc nets_at {report reach} {
  global block dbu
  set windows {}
  set found [dict create]
  foreach {all sources x0 y0 x1 y1} [markers $report] {
    lappend windows [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
                          [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set found [string range $source 4 end] 1
      }
    }
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    set box [$wire getBBox]
    set near {}
    foreach window $windows {
      lassign $window left bottom right top
      if {[$box xMin] <= $right && [$box xMax] >= $left && [$box yMin] <= $top && [$box yMax] >= $bottom} {
        lappend near $window
      }
    }
    if {![llength $near]} continue
    $walker begin $wire
    while {[$walker next $shape]} {
      foreach window $near {
        lassign $window left bottom right top
        if {[$shape xMin] <= $right && [$shape xMax] >= $left && [$shape yMin] <= $top && [$shape yMax] >= $bottom} {
          dict set found [$net getName] 1
          break
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $found] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Each round takes the wires off the nets in a marker and off their neighbours within 0.2 um, about four
# tracks, and routes them again around the wires that stay. A wider rip-up once took 11,000 to 14,000 nets and
# left more violations than it started with. Only a round that lowers the count is kept: the database and the
# report on disk are always those of the best round, and the loop ends at the first round that gains nothing.
set best [expr {[llength [markers $drc_report]] / 6}]
puts "routing ECO: $best violations from detailed routing"
file copy -force $::env(LANE_DIR)/5_2_droute.odb $unchecked
for {set round 1} {$round <= 3 && $best > 0} {incr round} {
  set nets [nets_at $drc_report 0.2]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $round_report -droute_time_limit 120
  set count [expr {[llength [markers $round_report]] / 6}]
  puts "routing ECO round $round: [llength $nets] nets routed again, $count violations left"
  if {$count >= $best} {
    puts "routing ECO: round $round is not kept, the route of $best violations stands"
    break
  }
  set failures $::stage_failures
  check_routed
  if {[llength $::stage_failures] > [llength $failures]} {
    set ::stage_failures $failures
    puts "routing ECO: round $round left nets without wires and is not kept"
    break
  }
  set best $count
  file copy -force $round_report $drc_report
  write_db $unchecked
}

# The best database is kept for inspection when the checks fail.
check_stage tru_lane route_eco $reports {drc} $drc_report
file rename -force $unchecked $::env(LANE_DIR)/5_2_route.odb
