# Stage checks for both levels

set ::stage_failures {}

proc stage_fail {message} {
  lappend ::stage_failures $message
  puts "stage check: FAIL $message"
}

# Constraints that match nothing
# Every object query written in the SDC itself must find something. Queries
# made inside procedures (the sign-off helpers) are left alone, as are those
# with -quiet.
proc read_checked_sdc {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename $query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::checked_QUERY {*}$args]]
      set caller [info frame -1]
      if {![llength $found] && "-quiet" ni $args && ![dict exists $caller proc]} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$status} {
    error $message
  }
  foreach miss $::sdc_misses {
    stage_fail "$sdc: '$miss' matches nothing"
  }
}

# Open items of signoff/pending for a design and check
proc pending_reason {design check} {
  set path signoff/pending
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    if {![regexp {^(\S+)\s+(.*)$} $row -> key reason]} continue
    set fields [split $key :]
    if {[llength $fields] != 2} continue
    lassign $fields name row_check
    if {[string match $name $design] && $row_check eq $check} {
      return $reason
    }
  }
  return ""
}

# Unconstrained endpoints and unclocked registers
# Some endpoints that check_setup calls unconstrained are listed but pass, as
# in the sign-off early run: one timed by a set_max_delay alone (an
# asynchronous reset), one whose every startpoint is a pin of a block
# without a timing view, since nothing on it can be timed until the view
# exists, and an input port that drives nothing.
proc check_constraints {reports stage} {
  set report $reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set excused [dict create]
  set kind ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} continue
    if {[string match "*unconstrained endpoints*" $kind]} {
      set reason [untimed_reason $name]
      if {$reason ne ""} {
        dict lappend excused $reason $name
        continue
      }
    }
    stage_fail "check_setup: $kind $name"
  }
  dict for {reason names} $excused {
    puts "stage check: [llength $names] endpoints $reason, e.g. [lrange $names 0 3]"
  }
}

proc untimed_reason {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
      return "are inputs that drive nothing"
    }
    set endpoint [get_ports $name]
  } else {
    set endpoint [get_pins -quiet $name]
  }
  if {![llength $endpoint]} {
    return ""
  }
  set paths [find_timing_paths -to $endpoint -path_delay max]
  if {[llength $paths] && abs([get_property [lindex $paths 0] slack]) < 1e20} {
    return "are timed by a path exception alone"
  }
  set starts [get_fanin -to $endpoint -flat -startpoints_only]
  if {![llength $starts]} {
    return ""
  }
  foreach start $starts {
    if {[get_property $start is_port]} {
      return ""
    }
    set cell [get_cells -of_objects $start]
    if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      return ""
    }
    if {[llength [get_lib_cells -quiet */[get_property $cell ref_name]]]} {
      return ""
    }
  }
  return "wait for a block's timing view"
}

# Placement, macros included
proc check_legal_placement {reports stage} {
  if {[catch {check_placement -verbose -report_file_name $reports/${stage}_placement.rpt} message]} {
    stage_fail "check_placement: $message"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      stage_fail "macro $name lies outside the die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stage_fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
}

# Supply pins on a net, and each supply net one connected grid
proc check_supply {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
    }
  }
  if {$loose > 10} {
    stage_fail "[expr {$loose - 10}] more supply pins on no net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set status [catch {check_power_grid -net [$net getName]} connected]
    if {$status || $connected eq "0"} {
      stage_fail "supply [$net getName] is not one connected grid: $connected"
    }
  }
}

# Negative slack fails unless signoff/pending holds a row DESIGN:slack, whose
# reason is printed instead. Removing the row makes the same result fail.
proc check_slack {design reports stage} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set summary [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
  set report [open $reports/${stage}_slack.rpt w]
  puts $report $summary
  close $report
  if {$setup >= 0 && $hold >= 0} {
    puts "stage check: $summary"
    return
  }
  set reason [pending_reason $design slack]
  if {$reason ne ""} {
    puts "stage check: $summary, open in signoff/pending ($design:slack $reason)"
  } else {
    stage_fail "$summary, and signoff/pending has no $design:slack row"
  }
}

# Signal nets of two pins or more without wires
proc check_routed {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
      if {$open <= 10} {
        stage_fail "net [$net getName] is not routed"
      }
    }
  }
  if {$open > 10} {
    stage_fail "[expr {$open - 10}] more nets are not routed"
  }
}

# Violations in the router's DRC report fail unless signoff/pending holds a row DESIGN:routing:rules/*,
# the sign-off items of broken routing rules. A plain DESIGN:routing row, which may stand for a missing final
# database, does not excuse them.
proc drc_pending_reason {design} {
  set path signoff/pending
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    if {[regexp {^(\S+)\s+(.*)$} $row -> key reason] && $key eq "$design:routing:rules/*"} {
      return $reason
    }
  }
  return ""
}

proc check_drc {design drc_report} {
  if {![file exists $drc_report]} {
    stage_fail "no DRC report at $drc_report"
    return
  }
  set file [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set reason [drc_pending_reason $design]
  if {$count && $reason ne ""} {
    puts "stage check: $count router DRC violations in $drc_report, open in signoff/pending ($design:routing:rules/* $reason)"
  } elseif {$count} {
    stage_fail "$count router DRC violations in $drc_report, and signoff/pending has no $design:routing:rules/* row"
  } else {
    puts "stage check: no router DRC violations"
  }
}

# The checks named for a stage, then a verdict. Known checks: constraints,
# placement, supply, slack, routed, and drc (with its report file).
proc check_stage {design stage reports checks {drc_report ""}} {
  file mkdir $reports
  foreach check $checks {
    switch $check {
      constraints { check_constraints $reports $stage }
      placement   { check_legal_placement $reports $stage }
      supply      { check_supply }
      slack       { check_slack $design $reports $stage }
      routed      { check_routed }
      drc         { check_drc $design $drc_report }
      default     { error "unknown stage check $check" }
    }
  }
  if {[llength $::stage_failures]} {
    error "$design $stage failed [llength $::stage_failures] checks, first: [lindex $::stage_failures 0]"
  }
  puts "stage check: $design $stage passed [join $checks {, }]"
}
