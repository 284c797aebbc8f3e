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

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# Insertion of the lane's own tree from its view's max_clock_tree_path arc on
# clk, or "" where the view has none. The rise table's first entry is taken:
# its sharpest input slew is the nearest to what the taps deliver.
proc lane_view_latency {views} {
    foreach view $views {
        set file [open $view]
        set text [read $file]
        close $file
        set arc [string first max_clock_tree_path $text]
        if {$arc < 0} continue
        set start [string first "values(" $text $arc]
        set end [string first ")" $text $start]
        set numbers [string trim [string range $text [expr {$start + 7}] [expr {$end - 1}]] {" }]
        return [lindex [split $numbers ,] 0]
    }
    return ""
}

# Delay buffers ahead of each top tree root until its flops arrive, on
# average, within half a buffer of the lane registers; a tree that comes out
# late gives back buffers it was given before. The refresh script brings the
# parasitics up to date after each change.
proc balance_top_trees {roots target delay_cell refresh} {
    set block [ord::get_db_block]
    set added 0
    foreach name $roots {
        set root [$block findInst $name]
        set clock_pins [clock_sinks $root]
        set before [mean_arrival $clock_pins]
        set arrival $before
        set step 25.0
        for {set round 0} {$round < 20} {incr round} {
            set gap [expr {$target - $arrival}]
            set delays [lmap inst [$block getInsts] {
                if {![string match ${name}_delay_* [$inst getName]]} continue
                $inst getName
            }]
            if {$gap > $step / 2} {
                # A buffer ahead of a relay joins the south strip's fence with it.
                set location [$root getLocation]
                set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/A] \
                    -buffer_name ${name}_delay_ -net_name ${name}_delay_ \
                    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]]
                if {[$root getGroup] ne "NULL"} {
                    [$root getGroup] addInst [sta::sta_to_db_inst $buffer]
                }
                incr added
            } elseif {-$gap > $step / 2 && [llength $delays]} {
                remove_delay_buffer [$block findInst [lindex $delays end]]
                incr added -1
            } else {
                break
            }
            uplevel #0 $refresh
            set previous $arrival
            set arrival [mean_arrival $clock_pins]
            set step [expr {max(abs($arrival - $previous), 5.0)}]
        }
        puts [format "%s: %d flops at %.1f ps, now %.1f ps" $name [llength $clock_pins] $before $arrival]
    }
    return $added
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
