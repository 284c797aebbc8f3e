# Clock arrivals at the H-tree taps and every register, and slack, one corner a session

source flow/top/views.tcl
source flow/top/clock.tcl
source flow/common/checks.tcl
set corner $::env(TAP_CORNER)
set lane_views [lane_libs $corner]
read_asap7_libs $corner $lane_views
read_db $::env(TAP_DB)
set ::clock_tree_built 1
set_wire_values
if {[info exists ::env(TAP_SPEF)] && [file exists $::env(TAP_SPEF)]} {
    read_spef $::env(TAP_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# The SDC picks its reference register for the port budgets from the clock
# arrivals, so it is read once the wires are in.
read_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]

# The lane's own insertion is the mean that the lane writes beside its views.
set lane_latency [lane_insertion $corner]
set lane_source "lane figure"
if {$lane_latency eq ""} {
    set lane_source "no lane figure at $corner"
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

set report [open $::env(TOP_BUILD)/reports/taps_$corner.rpt w]
puts $report "Corner $corner, $wires wires, clk rising, late arrivals in ps"
puts $report ""

# Pin to root
set root_arrival [arrival [get_pins htree_root/A]]
puts $report [format "%-22s %8.1f" "clk pin to root" $root_arrival]
puts $report ""

# Taps
puts $report [format "%-22s %8s %10s" "tap" "arrival" "registers"]
set taps {}
foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tru_lane"] { get_full_name $cell }]] {
    set pin [get_pins $lane/clk]
    set tap [arrival $pin]
    lappend taps $tap
    if {$lane_latency eq ""} {
        puts $report [format "%-22s %8.1f %10s" $lane/clk $tap "-"]
    } else {
        lappend lane_registers [expr {$tap + $lane_latency}]
        puts $report [format "%-22s %8.1f %10.1f" $lane/clk $tap [expr {$tap + $lane_latency}]]
    }
}
lassign [stats $taps] first mean last
puts $report [format "%-22s %8.1f" "tap spread" [expr {$last - $first}]]
set lane_mean [expr {$lane_latency eq "" ? "" : $mean + $lane_latency}]
puts $report "lane internal latency: [expr {$lane_latency eq {} ? {unknown} : "$lane_latency ps"}] ($lane_source)"
puts $report ""

# Top registers by tree root
puts $report [format "%-22s %6s %8s %8s %8s %8s" "top tree" "flops" "first" "mean" "last" "to lanes"]
set all_top {}
foreach clock {clk pclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "tru_lane"} continue
        dict lappend by_clock $clock [arrival $pin]
    }
}
set block [ord::get_db_block]
set roots [lmap inst [$block getInsts] {
    if {![regexp {^top_clock_((north|relay)_[0-9]+|request)$} [$inst getName]]} continue
    $inst getName
}]
foreach net [lsort -dictionary $roots] {
    set root [$block findInst $net]
    set sinks [clock_sinks $root]
    if {![llength $sinks]} continue
    set values [lmap pin $sinks { arrival $pin }]
    lassign [stats $values] first mean last
    set offset [expr {$lane_mean eq "" ? "-" : [format %+.1f [expr {$mean - $lane_mean}]]}]
    puts $report [format "%-22s %6d %8.1f %8.1f %8.1f %8s" $net [llength $values] $first $mean $last $offset]
}
if {$lane_mean ne ""} {
    set top_mean [lindex [stats [dict get $by_clock clk]] 1]
    puts $report [format "top registers on clk: mean %.1f, lane registers: mean %.1f, difference %+.1f" \
        $top_mean $lane_mean [expr {$top_mean - $lane_mean}]]
}
puts $report ""

# Insertion from the clk pin to every register, lanes' registers included
set lane_registers [expr {[info exists lane_registers] ? $lane_registers : {}}]
set core [concat [dict get $by_clock clk] $lane_registers]
lassign [stats $core] first mean last
puts $report [format "clk insertion: first %.1f, mean %.1f, last %.1f, skew %.1f (%d top flops, %d lanes)" \
    $first $mean $last [expr {$last - $first}] [llength [dict get $by_clock clk]] [llength $lane_registers]]
lassign [stats [dict get $by_clock pclk]] first mean last
puts $report [format "pclk insertion: first %.1f, mean %.1f, last %.1f, skew %.1f (%d flops)" \
    $first $mean $last [expr {$last - $first}] [llength [dict get $by_clock pclk]]]

# Clock-pin slew of the top's registers
# Sign-off holds every clock pin to 60 ps at TT (ASAP7). Its extraction reads
# long wires slower than ours, so the flow holds TT to clock_slew_limit, 5 ps
# less; the other corners are only reported.
set clock_slew_limit 55.0
set slews {}
foreach clock {clk pclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "tru_lane"} continue
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews { expr {[lindex $entry 0] > $clock_slew_limit ? 1 : [continue]} }]]
lassign [lindex $slews 0] worst_slew worst_pin
puts $report ""
puts $report [format "clock pin slew: worst %.1f ps at %s; %d of %d pins over %.0f ps" \
    $worst_slew $worst_pin $over [llength $slews] $clock_slew_limit]

# Worst slack at this corner
puts $report ""
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report

# TT clock slew is judged; a miss passes only while signoff/pending holds a
# tru:clocks row.
if {$corner eq "TT" && $over && [pending_reason tru clocks] eq ""} {
    error [format "clock pin slew at TT %.1f ps at %s, %d pins over the flow's %.0f ps" $worst_slew $worst_pin $over $clock_slew_limit]
}
