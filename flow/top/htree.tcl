# Clock H-tree from the clk pin to one tap per lane, and the roots of the top's own trees

source flow/top/views.tcl
source flow/common/checks.tcl
read_asap7_libs SS [lane_libs SS]
read_db $::env(TOP_BUILD)/5_place.odb
read_checked_sdc constraints/tru_func.sdc
set_wire_values

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set tree_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tree_width [$tree_master getWidth]
set relay_master [$db findMaster BUFx24_ASAP7_75t_L]
# Most flops that a south relay drives without leaf buffers (see the taps below)
set relay_flops 64

# Lane clock pins by query, west to east
set lane_pins {}
foreach lane [get_cells -filter "ref_name == tru_lane"] {
    set inst [$block findInst [get_full_name $lane]]
    set box [[$inst findITerm clk] getBBox]
    lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] [$inst getName]]
}
set lane_pins [lsort -integer -index 0 $lane_pins]
if {[llength $lane_pins] != 8} {
    error "expected eight lane clock pins, found [llength $lane_pins]"
}
set lane_top [tcl::mathfunc::max {*}[lmap pin $lane_pins { lindex $pin 1 }]]

# Trunk height
# Every buffer of the tree sits on one row of the north strip, 6 um above the
# lanes, so each tap drops the same M7 stub to its lane pin.
set site_width [ord::microns_to_dbu 0.054]
set trunk_row ""
foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$row_y >= $lane_top + [ord::microns_to_dbu 6.0] && ($trunk_row eq "" || $row_y < $trunk_y)} {
        set trunk_row $row
        set trunk_y $row_y
    }
}

# The south trees start from a relay in the middle row of the south strip,
# straight below their tap, so that only one wire a column crosses the lanes.
set lane_bottom [tcl::mathfunc::min {*}[lmap lane [get_cells -filter "ref_name == tru_lane"] { [[$block findInst [get_full_name $lane]] getBBox] yMin }]]
set south_rows [lsort -integer -index 1 [lmap row [$block getRows] {
    if {[lindex [$row getOrigin] 1] >= $lane_bottom} continue
    list $row [lindex [$row getOrigin] 1]
}]]
set south_row [lindex $south_rows [expr {[llength $south_rows] / 2}] 0]

# Branch points
# Level 3 lies over the lane pins, and each level above at the middle of the
# two below it. Lanes 0 to 3 and 4 to 7 thus meet only at the root, and every
# pair of neighbours parts at the lowest level.
set level3 [lmap pin $lane_pins { lindex $pin 0 }]
set level2 [lmap {west east} $level3 { expr {($west + $east) / 2} }]
set level1 [lmap {west east} $level2 { expr {($west + $east) / 2} }]
set root_x [expr {([lindex $level1 0] + [lindex $level1 1]) / 2}]

# Equal wires to every tap need evenly spaced lanes; allow one site of error.
foreach {name upper lower} [list level1 [list $root_x $root_x] $level1 level2 [lrepeat 2 {*}$level1] $level2 \
                                 level3 [lrepeat 2 {*}$level2] $level3] {
    set lengths {}
    foreach parent [lsort -integer $upper] child $lower {
        lappend lengths [expr {abs($child - $parent)}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $site_width} {
        error "$name branches differ by [ord::dbu_to_microns $spread] um"
    }
    puts [format "H-tree %s: branches of %.3f um" $name [ord::dbu_to_microns [lindex $lengths 0]]]
}

# A buffer centred on a branch point, on the row's site grid, fixed
proc place_tree_buffer {name master x {row ""}} {
    global block site_width trunk_row
    if {$row eq ""} {
        set row $trunk_row
    }
    lassign [$row getOrigin] row_x row_y
    set inst [odb::dbInst_create $block $master $name]
    set left [expr {$row_x + (($x - [$master getWidth] / 2 - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    return $inst
}

# A net takes its driver's name with a suffix: a netlist can't hold a wire
# and an instance of one name.
proc connect_net {name driver loads} {
    global block
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        $load connect $net
    }
    return $net
}

# Top flops on clk, taken off the port net before it is rewired
set clock_net [[$block findBTerm clk] getNet]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend top_sinks $iterm
    }
}

# Buffers and nets, root down
set root [place_tree_buffer htree_root $tree_master $root_x]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
[$root findITerm A] connect $clock_net

# The request arbiter's flops lie on both sides of the middle and would split
# between the two halves of the tree, so they hang from the root, the node
# nearest the request pins, on a tree of their own.
set level1_buffers [lmap x $level1 side {west east} { place_tree_buffer htree_l1_$side $tree_master $x }]
set request_root [place_tree_buffer top_clock_request $tree_master [expr {$root_x + 3 * $tree_width}]]
set tree_nets [list [connect_net htree_root $root [concat [lmap buffer $level1_buffers { $buffer findITerm A }] [list [$request_root findITerm A]]]]]

set level2_buffers {}
foreach x $level2 index {0 1 2 3} {
    lappend level2_buffers [place_tree_buffer htree_l2_$index $tree_master $x]
}
foreach parent $level1_buffers index {0 1} {
    set children [lrange $level2_buffers [expr {2 * $index}] [expr {2 * $index + 1}]]
    lappend tree_nets [connect_net [$parent getName] $parent [lmap buffer $children { $buffer findITerm A }]]
}

# Taps: one buffer over each lane pin for the lane, and beside it the roots
# of the top's own trees for that column, one for the north strip and one
# for the south strip.
set tap_buffers {}
set top_roots {}
foreach pin $lane_pins index {0 1 2 3 4 5 6 7} {
    lassign $pin x y lane
    set tap [place_tree_buffer htree_tap_$index $tree_master $x]
    lappend tap_buffers $tap
    lappend tree_nets [connect_net htree_tap_$index $tap [list [[$block findInst $lane] findITerm clk]]]
    foreach strip {north south} offset {-2 2} {
        set root_buffer [place_tree_buffer top_clock_${strip}_$index $tree_master \
            [expr {$x + $offset * $tree_width}]]
        dict set top_roots $index $strip $root_buffer
    }
}
foreach parent $level2_buffers index {0 1 2 3} {
    set children [lrange $tap_buffers [expr {2 * $index}] [expr {2 * $index + 1}]]
    set loads [lmap buffer $children { $buffer findITerm A }]
    foreach child_index [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
        foreach strip {north south} {
            lappend loads [[dict get $top_roots $child_index $strip] findITerm A]
        }
    }
    lappend tree_nets [connect_net [$parent getName] $parent $loads]
}

# Top flops go to the column whose tap is nearest, in their own strip
set lane_box [[[$block findInst [lindex $lane_pins 0 2]] getBBox] yMin]
set band_middle [expr {($lane_box + $lane_top) / 2}]
set groups [dict create]
set request_sinks {}
foreach iterm $top_sinks {
    if {[string match u_req_arb.* [[$iterm getInst] getName]]} {
        lappend request_sinks $iterm
        continue
    }
    set location [[$iterm getInst] getLocation]
    set nearest 0
    foreach x $level3 index {0 1 2 3 4 5 6 7} {
        if {abs([lindex $location 0] - $x) < abs([lindex $location 0] - [lindex $level3 $nearest])} {
            set nearest $index
        }
    }
    set strip [expr {[lindex $location 1] > $band_middle ? "north" : "south"}]
    dict lappend groups "$nearest $strip" $iterm
}
set top_nets [list [connect_net top_clock_request $request_root $request_sinks]]
puts "request tree: [llength $request_sinks] flops"
dict for {index strips} $top_roots {
    dict for {strip buffer} $strips {
        if {![dict exists $groups "$index $strip"]} {
            odb::dbInst_destroy $buffer
            continue
        }
        set loads [dict get $groups "$index $strip"]
        if {$strip eq "south"} {
            set relay [place_tree_buffer top_clock_relay_$index $relay_master [lindex $level3 $index] $south_row]
            [$block findGroup south_strip] addInst $relay
            lappend tree_nets [connect_net top_clock_south_$index $buffer [list [$relay findITerm A]]]
            # A relay drives its flops along the 5.5 um strip, so its net is
            # long and thin. At 90 flops over 75 um (relay 3) the far flops'
            # clock slew at TT read 64.5 ps in sign-off against its 60 ps,
            # while relays of 57 and 70 flops passed. A relay with more than
            # relay_flops flops therefore drives leaf buffers, each over a run
            # of at most relay_flops flops from west to east, placed at the
            # run's middle; the tree's delay cells make up the extra stage.
            if {[llength $loads] > $relay_flops} {
                set runs [expr {([llength $loads] + $relay_flops - 1) / $relay_flops}]
                set by_x [lsort -integer -index 0 [lmap load $loads {
                    list [lindex [[$load getInst] getLocation] 0] $load
                }]]
                set size [expr {([llength $by_x] + $runs - 1) / $runs}]
                set leaves {}
                for {set run 0} {$run < $runs} {incr run} {
                    set part [lrange $by_x [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
                    set xs [lmap entry $part { lindex $entry 0 }]
                    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
                    set leaf [place_tree_buffer top_clock_relay_${index}_leaf_$run $tree_master $middle $south_row]
                    [$block findGroup south_strip] addInst $leaf
                    lappend top_nets [connect_net top_clock_relay_${index}_leaf_$run $leaf [lmap entry $part { lindex $entry 1 }]]
                    lappend leaves [$leaf findITerm A]
                    puts "relay $index leaf $run: [llength $part] flops at x [ord::dbu_to_microns $middle] um"
                }
                lappend top_nets [connect_net top_clock_relay_$index $relay $leaves]
            } else {
                lappend top_nets [connect_net top_clock_relay_$index $relay $loads]
            }
        } else {
            lappend top_nets [connect_net top_clock_${strip}_$index $buffer $loads]
        }
        puts "top tree $strip $index: [llength $loads] flops"
    }
}

# The tree's nets stay on M6 and M7, which the lanes leave free.
set_net_routing -layers M6-M7 [get_nets [concat [list [$clock_net getName]] [lmap net $tree_nets { $net getName }]]]

# Cells under the new buffers make way
global_connect
detailed_placement
check_stage tru htree $::env(TOP_BUILD)/reports {placement supply}

set record [open $::env(TOP_BUILD)/htree.txt w]
puts $record "root [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $trunk_y]"
puts $record "top_nets [lmap net $top_nets { $net getName }]"
close $record

write_db $::env(TOP_BUILD)/6_1_htree.odb
