# Clock tree helpers shared by the tree, routing and report stages

# Flop clock pins below a tree buffer
proc clock_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isSequential]} {
                lappend sinks [get_pins [[$load getInst] getName]/CLK]
            } elseif {![$master isBlock]} {
                lappend sinks {*}[clock_sinks [$load getInst]]
            }
        }
    }
    return $sinks
}

# Late arrival of clk's rising edge at a pin, at one corner
proc corner_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clk arrival at [get_full_name $pin] in $corner"
    }
    return $late
}

proc mean_corner_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [corner_arrival $pin $corner]}]
    }
    expr {$total / [llength $pins]}
}

# Mean insertion of the lane's own tree after its clk pin, from the figure
# that the lane writes beside its views, or "" where there is none
proc lane_insertion {corner} {
    set path [string map [list CORNER $corner] $::env(LANE_INSERTION)]
    if {![file exists $path]} {
        return ""
    }
    set file [open $path]
    set found [regexp {mean ([0-9.]+) ps} [read $file] -> mean]
    close $file
    expr {$found ? $mean : ""}
}

# Late arrival at the lanes' registers for each corner that has a lane
# figure: the taps' mean plus the lane's own insertion
proc lane_register_arrivals {corners} {
    set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == tru_lane"] -filter "name == clk"]
    set targets [dict create]
    foreach corner $corners {
        set insertion [lane_insertion $corner]
        if {$insertion eq ""} {
            puts "no lane insertion figure at $corner: the top's trees are not balanced there"
            continue
        }
        set taps [mean_corner_arrival $lane_pins $corner]
        dict set targets $corner [expr {$taps + $insertion}]
        puts [format "lane registers at %s: taps %.1f ps, registers %.1f ps" $corner $taps [expr {$taps + $insertion}]]
    }
    return $targets
}

# Number of register clock pins in one lane, from the same figure
proc lane_register_count {} {
    set path [string map [list CORNER SS] $::env(LANE_INSERTION)]
    set file [open $path]
    set found [regexp {over ([0-9]+) clock pins} [read $file] -> count]
    close $file
    if {!$found} {
        error "no clock pin count in $path"
    }
    return $count
}

# Port budgets against the whole block
# The SDC counts the port budgets from the register nearest the mean clock
# arrival. With the lanes as timing models that is one of the top's own
# registers, which may sit in the tree that launches a port path and then
# lends it up to 50 ps of reconvergence credit. Flat timing sees the lanes'
# registers too and takes one of them, which shares only the trunk, and it
# read tup_data 54 ps worse than the flow did. Setup at the outputs is
# therefore also timed from the clk pin of the lane nearest the whole
# block's mean, with the budgets moved by that mean's distance from the pin
# at SS, scaled by the pin's early to late ratio since an output's budget
# counts from the early edge. The move is made for SS, the setup corner, and
# leaves FF setup 60 to 70 ps optimistic, where there is over 100 ps to
# spare. Inputs keep the SDC's own reference. At SS the top's registers
# sit later than the lanes', so it is the stricter one for them, and a lane
# pin as reference gives no reconvergence credit to an input captured in a
# lane, which read those paths 12 ps worse than flat timing. Hold keeps the
# SDC's own reference too.
proc whole_block_reference {} {
    set corners {SS FF}
    set lane_means [lane_register_arrivals $corners]
    set lane_count [expr {8 * [lane_register_count]}]
    set top_pins [get_pins -of_objects [all_registers -clock clk -rise_clock clk -edge_triggered] -filter "name == CLK"]
    set step [expr {max(1, [llength $top_pins] / 400)}]
    set sample {}
    for {set index 0} {$index < [llength $top_pins]} {incr index $step} {
        lappend sample [lindex $top_pins $index]
    }
    set top_count [llength $top_pins]
    set means [dict create]
    foreach corner $corners {
        set top_mean [mean_corner_arrival $sample $corner]
        dict set means $corner [expr {($top_count * $top_mean + $lane_count * [dict get $lane_means $corner]) \
            / ($top_count + $lane_count)}]
    }

    set best ""
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tru_lane"] -filter "name == clk"] {
        set miss 0.0
        foreach corner $corners {
            set at [expr {[corner_arrival $pin $corner] + [lane_insertion $corner]}]
            set miss [expr {max($miss, abs($at - [dict get $means $corner]))}]
        }
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $pin]
        }
    }
    set pin [lindex $best 1]
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in SS"
    }
    set output_offset [expr {([dict get $means SS] - $late) * $early / $late}]
    puts [format "output setup also from %s plus %.1f ps (whole-block mean SS %.1f ps, FF %.1f ps; %d top and %d lane registers)" \
        [get_full_name $pin] $output_offset [dict get $means SS] [dict get $means FF] $top_count $lane_count]
    list [get_full_name $pin] $output_offset
}

# A copy of the SDC whose setup budgets at the core clock's outputs also
# count from that lane pin, read over the SDC already in force
proc read_whole_block_sdc {sdc copy reference} {
    lassign $reference pin output_offset
    set file [open $sdc]
    set text [read $file]
    close $file
    set line {set core [at_mean_arrival clk]}
    if {[regexp -all -- {set core \[at_mean_arrival clk\]} $text] != 1} {
        error "$sdc must set the core clock's port reference once, as '$line'"
    }
    set text [string map [list $line "$line\nset core_whole \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"] $text]
    set outputs [regsub -all -- {set_output_delay \{\*\}\$core -max (\S+)} $text \
        "set_output_delay {*}\$core_whole -max \[expr {\\1 - $output_offset}\] -add_delay" text]
    if {!$outputs} {
        error "$sdc: no output budget of the core clock found to move"
    }
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_checked_sdc $copy
    set_propagated_clock [all_clocks]
}

# Delay cells for the chains ahead of the tree roots, with their late delay
# at SS and FF in ps, as measured in a chain on extracted wires. The lanes'
# SLVT trees speed up less at FF than any one cell does (their insertion
# falls to 0.69 of SS, a chain cell to 0.55 to 0.64), so no chain meets both
# corners exactly. SLVT cells have the highest FF to SS ratio and RVT the
# lowest, and a chain mixes them.
set ::delay_kinds {
    BUFx12f_ASAP7_75t_SL {SS 18.5 FF 11.6}
    BUFx4_ASAP7_75t_SL   {SS 22.2 FF 14.2}
    BUFx4_ASAP7_75t_L    {SS 26.2 FF 15.8}
    BUFx4_ASAP7_75t_R    {SS 33.4 FF 18.4}
}


# Every chain of at most twelve delay cells, as a list of kinds
proc delay_chains {} {
    if {[info exists ::delay_chain_list]} {
        return $::delay_chain_list
    }
    set chains {{}}
    foreach kind [dict keys $::delay_kinds] {
        set longer {}
        foreach chain $chains {
            for {set count 0} {[llength $chain] + $count <= 12} {incr count} {
                lappend longer [concat $chain [lrepeat $count $kind]]
            }
        }
        set chains $longer
    }
    set ::delay_chain_list $chains
}

# A delay cell that repair has resized counts as a plain LVT buffer.
proc chain_delay {chain corner} {
    set total 0.0
    foreach kind $chain {
        if {![dict exists $::delay_kinds $kind]} {
            set kind BUFx4_ASAP7_75t_L
        }
        set total [expr {$total + [dict get $::delay_kinds $kind $corner]}]
    }
    return $total
}

# The chain that brings a tree nearest to its targets, the worst corner's
# miss counting first and fewer cells second. A chain that is to keep its
# first cell must hold a cell of that kind.
proc best_chain {base targets {required ""}} {
    set best {}
    set best_cost ""
    foreach chain [delay_chains] {
        if {$required ne "" && $required ni $chain} continue
        set miss 0.0
        dict for {corner target} $targets {
            set miss [expr {max($miss, abs($target - [dict get $base $corner] - [chain_delay $chain $corner]))}]
        }
        set cost [expr {$miss + 0.5 * [llength $chain]}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $chain
            set best_cost $cost
        }
    }
    return $best
}

# Delay cells ahead of a tree root, from the H-tree side to the root
proc delay_chain {name} {
    set block [ord::get_db_block]
    set chain {}
    set inst [$block findInst $name]
    while 1 {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ${name}_delay_* [$driver getName]]} break
        set chain [linsert $chain 0 $driver]
        set inst $driver
    }
    return $chain
}

# A chain of delay cells ahead of each top tree root brings its flops to the
# lane registers' mean at every corner that has a target. The chain is chosen
# from the cells' estimated delays, changed and measured, then chosen again
# from the measured arrival until it stays the same. The refresh script
# brings the parasitics up to date after each change.
# A change keeps the first cell of the chain and every other cell whose kind
# is still wanted, and adds cells next to the root. The long net from the
# H-tree thus keeps its pins, and on a routed database its extracted
# parasitics stay valid.
proc balance_top_trees {roots targets refresh} {
    set block [ord::get_db_block]
    set corners [dict keys $targets]
    set added 0
    foreach name $roots {
        set root [$block findInst $name]
        set clock_pins [clock_sinks $root]
        set step [expr {max(1, [llength $clock_pins] / 40)}]
        set sample {}
        for {set index 0} {$index < [llength $clock_pins]} {incr index $step} {
            lappend sample [lindex $clock_pins $index]
        }
        set arrival [dict create]
        foreach corner $corners {
            dict set arrival $corner [mean_corner_arrival $sample $corner]
        }
        set before $arrival
        set tried {}
        for {set round 0} {$round < 5} {incr round} {
            set delays [delay_chain $name]
            set chain [lmap inst $delays { [$inst getMaster] getName }]
            set base [dict create]
            foreach corner $corners {
                dict set base $corner [expr {[dict get $arrival $corner] - [chain_delay $chain $corner]}]
            }
            set first [lindex $chain 0]
            set wanted [best_chain $base $targets [expr {[dict exists $::delay_kinds $first] ? $first : ""}]]
            puts "  $name round $round: arrival $arrival, chain [llength $chain] cells, wanted [llength $wanted]: [lmap kind $wanted { regsub {_ASAP7_75t} $kind {} }]"
            if {[lsort $wanted] eq [lsort $chain] || [lsort $wanted] in $tried} {
                break
            }
            lappend tried [lsort $chain]
            set missing $wanted
            foreach inst $delays {
                set at [lsearch -exact $missing [[$inst getMaster] getName]]
                if {$at >= 0} {
                    set missing [lreplace $missing $at $at]
                } else {
                    remove_delay_buffer $inst
                }
            }
            set location [$root getLocation]
            set place [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
            foreach kind $missing {
                set buffer [insert_buffer -buffer_cell $kind -load_pins [get_pins $name/A] \
                    -buffer_name ${name}_delay_ -net_name ${name}_delay_net_ -location $place]
                # A buffer ahead of a relay joins the south strip's fence with it.
                if {[$root getGroup] ne "NULL"} {
                    [$root getGroup] addInst [sta::sta_to_db_inst $buffer]
                }
            }
            incr added [expr {[llength $wanted] - [llength $chain]}]
            uplevel #0 $refresh
            foreach corner $corners {
                dict set arrival $corner [mean_corner_arrival $sample $corner]
            }
        }
        set line [format "%s: %d flops, %d delay cells" $name [llength $clock_pins] [llength [delay_chain $name]]]
        foreach corner $corners {
            append line [format ", %s %.1f to %.1f ps (target %.1f)" $corner [dict get $before $corner] \
                [dict get $arrival $corner] [dict get $targets $corner]]
        }
        puts $line
    }
    return $added
}

# Threshold flavours of one footprint, with the late delay of each in a
# chain at SS and FF in ps
set ::delay_flavours {
    BUFx4   {SL {SS 22.2 FF 14.2} L {SS 26.2 FF 15.8} R {SS 33.4 FF 18.4}}
    BUFx12f {SL {SS 18.5 FF 11.6} L {SS 21.9 FF 13.0} R {SS 27.5 FF 15.2}}
}

# Every way to give the cells of a chain their flavours, as a list of
# {footprint flavour} per cell in chain order
proc flavour_choices {footprints} {
    set choices {{}}
    foreach footprint $footprints {
        set longer {}
        foreach choice $choices {
            foreach flavour {SL L R} {
                lappend longer [concat $choice [list [list $footprint $flavour]]]
            }
        }
        set choices $longer
    }
    return $choices
}

proc flavour_delay {choice corner} {
    set total 0.0
    foreach cell $choice {
        lassign $cell footprint flavour
        set total [expr {$total + [dict get $::delay_flavours $footprint $flavour $corner]}]
    }
    return $total
}

# On a routed database the chains keep their cells, places and wires, and
# only change flavour, so the extracted parasitics stay valid and every
# arrival is measured exactly. Each tree takes the flavours that bring it
# nearest its targets, the worst corner's miss counting first.
proc balance_flavours {roots targets} {
    set db [ord::get_db]
    set corners [dict keys $targets]
    set swapped 0
    foreach name $roots {
        set delays [delay_chain $name]
        set footprints {}
        foreach inst $delays {
            if {![regexp {^(BUFx4|BUFx12f)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> footprint]} {
                set footprints {}
                break
            }
            lappend footprints $footprint
        }
        if {![llength $footprints] || [llength $footprints] > 8} {
            puts "$name: chain left as it is"
            continue
        }
        set clock_pins [clock_sinks [[ord::get_db_block] findInst $name]]
        set step [expr {max(1, [llength $clock_pins] / 40)}]
        set sample {}
        for {set index 0} {$index < [llength $clock_pins]} {incr index $step} {
            lappend sample [lindex $clock_pins $index]
        }
        set arrival [dict create]
        foreach corner $corners {
            dict set arrival $corner [mean_corner_arrival $sample $corner]
        }
        set before $arrival
        set kept ""
        for {set round 0} {$round < 4} {incr round} {
            set current [lmap inst $delays {
                regexp {^(BUFx4|BUFx12f)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> footprint flavour
                list $footprint $flavour
            }]
            set miss_now 0.0
            foreach corner $corners {
                set miss_now [expr {max($miss_now, abs([dict get $arrival $corner] - [dict get $targets $corner]))}]
            }
            if {$kept eq "" || $miss_now < [lindex $kept 0]} {
                set kept [list $miss_now $current $arrival]
            }
            set best $current
            set best_miss $miss_now
            foreach choice [flavour_choices $footprints] {
                set miss 0.0
                foreach corner $corners {
                    set predicted [expr {[dict get $arrival $corner] - [flavour_delay $current $corner] + [flavour_delay $choice $corner]}]
                    set miss [expr {max($miss, abs($predicted - [dict get $targets $corner]))}]
                }
                if {$miss < $best_miss - 0.5} {
                    set best $choice
                    set best_miss $miss
                }
            }
            if {$best eq $current} break
            foreach inst $delays cell $best {
                set master [$db findMaster [lindex $cell 0]_ASAP7_75t_[lindex $cell 1]]
                if {[$inst getMaster] ne $master} {
                    $inst swapMaster $master
                    incr swapped
                }
            }
            foreach corner $corners {
                dict set arrival $corner [mean_corner_arrival $sample $corner]
            }
        }

        # A flavour's delay depends on the slew it sees, so a prediction can
        # miss; the best flavours measured are kept.
        set miss_now 0.0
        foreach corner $corners {
            set miss_now [expr {max($miss_now, abs([dict get $arrival $corner] - [dict get $targets $corner]))}]
        }
        if {$miss_now > [lindex $kept 0]} {
            foreach inst $delays cell [lindex $kept 1] {
                $inst swapMaster [$db findMaster [lindex $cell 0]_ASAP7_75t_[lindex $cell 1]]
            }
            set arrival [lindex $kept 2]
        }
        set line [format "%s: %d flops, flavours %s" $name [llength $clock_pins] \
            [join [lmap inst $delays { regsub {^BUF(x[0-9]+f?)_ASAP7_75t_} [[$inst getMaster] getName] {\1_} }] " "]]
        foreach corner $corners {
            append line [format ", %s %.1f to %.1f ps (target %.1f)" $corner [dict get $before $corner] \
                [dict get $arrival $corner] [dict get $targets $corner]]
        }
        puts $line
    }
    return $swapped
}

# The buffer's loads go back to its input net
proc remove_delay_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    odb::dbInst_destroy $inst
    foreach load $loads {
        $load connect $input
    }
    odb::dbNet_destroy $output
}

# New clock, delay and hold buffers in the south strip join its fence, or
# the legalizer would take them out of it, across the lanes. Repair places
# some buffers that serve only the south strip and the lanes' south pins
# (mrsp_*) in the north strip, so those are brought south as well.
proc join_south_strip {} {
    set block [ord::get_db_block]
    set lane_boxes [lmap lane [get_cells -filter "ref_name == tru_lane"] { [$block findInst [get_full_name $lane]] getBBox }]
    set band_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]
    set band_middle [expr {($band_bottom + [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]) / 2}]
    set south_group [$block findGroup south_strip]
    set joined 0
    set moved 0
    # A chain of such buffers comes south one buffer a pass.
    while 1 {
        set before $moved
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
            if {[lindex [$inst getLocation] 1] < $band_middle} {
                $south_group addInst $inst
                incr joined
            } elseif {[serves_south_only $inst $south_group $band_middle]} {
                $inst setLocation [lindex [$inst getLocation] 0] [expr {$band_bottom / 2}]
                $south_group addInst $inst
                incr moved
            }
        }
        if {$moved == $before} break
    }
    puts "south strip: $joined new cells, $moved brought from the north"
}

proc serves_south_only {inst south_group band_middle} {
    set neighbours 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[[$other_inst getMaster] isBlock]} {
                if {[[$other getBBox] yMax] >= $band_middle} {
                    return 0
                }
            } elseif {[$other_inst getGroup] ne $south_group} {
                return 0
            }
            incr neighbours
        }
        foreach port [$net getBTerms] {
            if {[[$port getBBox] yMax] >= $band_middle} {
                return 0
            }
        }
    }
    expr {$neighbours > 0}
}
