# Top ECO round on a routed database: tree balance and timing repair on extracted wires

source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
source flow/top/band.tcl
read_repair_corners
set input $::env(TOP_BUILD)/$::env(ECO_INPUT)
set output $::env(TOP_BUILD)/$::env(ECO_OUTPUT)
read_db $input.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
set_wire_values
read_corner_spef $input.spef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFASRHQN*}

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set stage $::env(ECO_OUTPUT)
report_worst_slack -max > $reports/${stage}_before.rpt
report_worst_slack -min >> $reports/${stage}_before.rpt

# Every signal and clock net with its pins and their cells' places, to find
# the nets that the changes below touch. A cell keeps its footprint when it
# only changes flavour, and the three flavours share their pin shapes, so
# such a net keeps its wires. Rerouted, the long output wire of tup_data[44]
# took a longer way (137.7 ps at SS against 94.0) and missed by 7.8 ps.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]
            list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] $footprint
        }]]
    }
    return $pins
}

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.0
set pins_before [net_pins]
global_route -start_incremental

# Tree balance on extracted wires
# Global route estimates put the long clock wires 10 to 45 ps later than
# extraction does (the request tree and the south relays most), so the
# trees are balanced again here. The first round may add and remove delay
# cells, whose new nets are timed without wires until they are extracted.
# The last round only changes the cells' flavours, which it measures exactly.
set lane_arrivals [lane_register_arrivals {SS FF}]
set roots [lmap inst [$block getInsts] {
    if {![regexp {^top_clock_((north|relay)_[0-9]+|request)$} [$inst getName]]} continue
    $inst getName
}]
if {$::env(ECO_LAST)} {
    puts "delay cells of another flavour: [balance_flavours $roots $lane_arrivals]"
} else {
    puts "delay cells added: [balance_top_trees $roots $lane_arrivals {}]"
}

# Input buffers before the lanes in SLVT
# A return-bus input has 390 ps outside the block and 40 ps for its buffer
# ahead of the lane's 430 ps budget. The RVT buffer takes 40.4 ps at SS with
# 2.5 ps of wire, which left the paths at 0 ps, and setup repair does not
# change a cell's threshold, so the flavour is swapped here. Footprint,
# place and wires stay as they are. A buffer behind a hold buffer keeps its
# flavour, since a faster one would need more hold delay.
set faster_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} continue
        if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> footprint]} continue
        set buffer_out [$inst findITerm Y]
        set lane_only 1
        foreach load [[$buffer_out getNet] getITerms] {
            if {$load ne $buffer_out && [[[$load getInst] getMaster] getName] ne "tru_lane"} {
                set lane_only 0
            }
        }
        set faster [[ord::get_db] findMaster ${footprint}_ASAP7_75t_SL]
        if {!$lane_only || $faster eq "NULL"} continue
        $inst swapMaster $faster
        incr faster_buffers
    }
}
puts "input buffers before lane pins made SLVT: $faster_buffers"

# Timing repair, hold with scan_en free as on the global routes
# In the first round, output setup is repaired against the whole block's
# mean as well, as flat timing reads it. The last round keeps the SDC alone:
# repair there upsized drivers on tup_data ports, and the rerouted nets took
# the long way (tup_data[64] 131 ps of wire at SS against 84 ps). The final
# stage checks the outputs against the whole block again.
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
if {!$::env(ECO_LAST)} {
    read_whole_block_sdc constraints/tru_func.sdc $reports/${stage}_whole_block.sdc [whole_block_reference]
}
# Sign-off extracts the routed top again and finds long wires slower than
# our extraction does, so near-critical ends at SS read up to 15 ps less
# slack there. Setup repair aims for that margin, and hold repair must keep
# it too, because it also pads ends that already meet hold. Without a setup
# margin of its own it put three buffers (83 ps at SS) on u_reset.rst_req to
# u_req_arb.lines_left[51], which then missed by 2.4 ps in sign-off.
set setup_margin 15
# Setup repair stops short of a near miss when the area it would take counts
# for more, and the port paths into the lanes sat at -0.5 ps; a higher price
# on the period lets it finish them.
# The scan_en tree is constant in both modes, so electrical repair on the
# way passed it by, and sign-off found its buffers' inputs at 336 ps against
# the 320 ps limit. It is repaired with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin 3 -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $setup_margin

# Paths under the margin in SLVT
# Setup repair never changes a cell's threshold, and on the 606.96 um die it
# left u_req_skid.second[32] at -2.0 ps behind a 23-way fan-out of
# mreq_ready (39 ps of setup in its RVT flop), while rerouting put the long
# read wires of u_out_fifo.tup_data[78] 3.6 ps short. In the last round the
# RVT and LVT cells and flops on each path still under the margin take the
# SLVT flavour of their footprint, unless hold through the cell then keeps
# less than 5 ps, and place and wires stay.
if {$::env(ECO_LAST)} {
    set faster_cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $faster_cells $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            if {[string match hold* $name] || [string match top_clock_* $name]} continue
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> footprint]} continue
            set faster [[ord::get_db] findMaster ${footprint}_ASAP7_75t_SL]
            if {$faster eq "NULL"} continue
            set slower [$inst getMaster]
            $inst swapMaster $faster
            set hold_room 1
            foreach cell_pin [get_pins -of_objects $cell] {
                set slack [get_property $cell_pin slack_min]
                if {$slack ne "" && $slack ne "INF" && $slack < 5.0} {
                    set hold_room 0
                }
            }
            if {!$hold_room} {
                $inst swapMaster $slower
                continue
            }
            dict set faster_cells $name 1
        }
    }
    puts "cells made SLVT on paths under the margin: [dict size $faster_cells]"
}

# Return-bus inputs straight into the lanes
# Inside the lane, hold buffers take most of a return input's 430 ps budget,
# and the top read a few bits of each lane (mrsp_data[501], [505], [417] and
# [4] of the lane) up to 4.8 ps short with the SLVT input buffer (18 ps at
# SS) in place. In the last round a return-data port whose path into its lane
# is under 5 ps drives the lane pin itself, which sits right above it, if hold
# there keeps over 15 ps at FF, and its buffer goes.
if {$::env(ECO_LAST)} {
    set unbuffered 0
    foreach bterm [$block getBTerms] {
        if {![string match mrsp_data* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        set port_net [$bterm getNet]
        set port_loads [$port_net getITerms]
        if {[llength $port_loads] != 1} continue
        set buffer [[lindex $port_loads 0] getInst]
        set buffer_output [$buffer findITerm Y]
        if {$buffer_output eq "NULL" || [$buffer_output getNet] eq "NULL"} continue
        set buffer_net [$buffer_output getNet]
        set lane_pins [lmap iterm [$buffer_net getITerms] { expr {$iterm eq $buffer_output ? [continue] : $iterm} }]
        if {[llength $lane_pins] != 1 || [[[[lindex $lane_pins 0] getInst] getMaster] getName] ne "tru_lane"} continue
        set lane_pin [lindex $lane_pins 0]
        set pin [get_pins [[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "INF" || $setup >= 5.0 || $hold eq "INF" || $hold <= 15.0} continue
        $lane_pin disconnect
        [lindex $port_loads 0] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        $lane_pin connect $port_net
        incr unbuffered
    }
    puts "return-data ports that drive their lane pin without a buffer: $unbuffered"
}

# Hold margin on the return tags into the lanes
# Sign-off extracts the H-tree's long wires slower than the flow does, so at
# FF it clocks a lane up to 20 ps later, and it read hold on the return tags
# 9.3 ps worse than the flow (u_lane4/mrsp_tag[5], -3.1 ps against +6.2 ps).
# The tags have over 26 ps of setup at SS. In the last rounds each lane
# return-tag pin under 15 ps of hold gets a hold buffer of its own, if its
# setup keeps over 25 ps.
if {$::env(ECO_LAST)} {
    set tag_buffers 0
    foreach pin [get_pins u_lane*/mrsp_tag*] {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $hold >= 15.0 || $setup eq "INF" || $setup <= 25.0} continue
        set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_tag_$name -net_name hold_tag_$name
        incr tag_buffers
    }
    puts "hold buffers before lane return-tag pins: $tag_buffers"
}

# Buffers of lane outputs beside the lane pin
# A lane output that goes on to a port (the ends of the lanes' scan chains)
# leaves the lane through its small output buffer, and the placer may leave
# the top's first buffer far along the row: u_lane3's scan_out[0] drove 30 um
# of wire (10.8 fF, 61.5 ps at SS), and flat timing read scan_out[12] at
# -1.6 ps. In the last round, after repair, such a buffer more than 10 um from
# its lane pin moves along its row to the pin, where it drives the long wire
# itself. Done before repair, the move changed what repair did, and the port
# reference of the SDC moved to a register with 10 ps less reconvergence
# credit on that path. u_lane3's pins lie under the retire decision region,
# which the legalizer kept the buffer out of until it joined the region.
proc reaches_port {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            return 0
        }
        set load_output [[[lindex $loads 0] getInst] findITerm Y]
        if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} {
            return 0
        }
        set net [$load_output getNet]
    }
    return 0
}

if {$::env(ECO_LAST)} {
    set moved_to_lane 0
    foreach lane [$block getInsts] {
        if {[[$lane getMaster] getName] ne "tru_lane"} continue
        foreach lane_pin [$lane getITerms] {
            set lane_net [$lane_pin getNet]
            if {![$lane_pin isOutputSignal] || $lane_net eq "NULL" || [$lane_net getSigType] ne "SIGNAL"} continue
            set loads [lmap load [$lane_net getITerms] { expr {$load eq $lane_pin ? [continue] : $load} }]
            if {[llength $loads] != 1 || [llength [$lane_net getBTerms]]} continue
            set buffer [[lindex $loads 0] getInst]
            set buffer_output [$buffer findITerm Y]
            if {[[$buffer getMaster] isBlock] || $buffer_output eq "NULL" || [$buffer_output getNet] eq "NULL"} continue
            if {![reaches_port [$buffer_output getNet]]} continue
            set pin_x [[$lane_pin getBBox] xMin]
            lassign [$buffer getLocation] buffer_x buffer_y
            if {abs($buffer_x - $pin_x) < [ord::microns_to_dbu 10]} continue
            set buffer_x [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}]
            $buffer setLocation $buffer_x $buffer_y
            # The legalizer keeps cells that are not members out of a placement
            # region, so a buffer whose new place lies in one joins its group.
            foreach group [$block getGroups] {
                set region [$group getRegion]
                if {$region eq "NULL" || [$buffer getGroup] ne "NULL"} continue
                foreach box [$region getBoundaries] {
                    if {$buffer_x >= [$box xMin] && $buffer_x < [$box xMax] && $buffer_y >= [$box yMin] && $buffer_y < [$box yMax]} {
                        $group addInst $buffer
                        break
                    }
                }
            }
            incr moved_to_lane
        }
    }
    puts "buffers moved along their row to their lane's output pin: $moved_to_lane"
}
hold_crossings_high
join_south_strip
detailed_placement
check_placement -verbose

# Routes of the nets that changed
set rerouted 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/${stage}_drc.rpt -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches. They take their final names once the checks have passed.
write_db $output.odb.new
write_def $output.def.new

# Antennas and timing on extracted wires
set antenna_count [check_antennas -report_file $reports/${stage}_antenna.rpt]
if {$antenna_count && [pending_reason tru antenna] eq ""} {
    stage_fail "$antenna_count antenna violations ($reports/${stage}_antenna.rpt)"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_corner_spef $output.spef
report_worst_slack -max > $reports/${stage}_timing.rpt
report_worst_slack -min >> $reports/${stage}_timing.rpt
report_tns >> $reports/${stage}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -from [get_ports mreq_ready] -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/${stage}_request_ready.rpt
report_checks -path_delay max -from [get_cells u_req_skid.free_entries*] -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/${stage}_request_space.rpt

# Figures for CI
set drc_count 0
if {[file exists $reports/${stage}_drc.rpt]} {
    set file [open $reports/${stage}_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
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
set square_micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set record [open $reports/${stage}_figures.rpt w]
puts $record [format "worst over SS and FF: setup %.1f ps, hold %.1f ps; %d DRC violations, %d antenna violations; %d nets routed again" \
    [sta::worst_slack -max] [sta::worst_slack -min] $drc_count $antenna_count $rerouted]
puts $record [format "hold buffers %d, %.1f um2, %.1f%% of the top's cell area (%.0f um2)" $hold_buffers \
    [expr {$hold_area / $square_micron}] [expr {100.0 * $hold_area / $top_area}] [expr {$top_area / $square_micron}]]
close $record

# Slack is judged after the third round.
set checks {constraints placement supply routed drc}
if {$::env(ECO_JUDGE)} {
    lappend checks slack
} else {
    set record [open $reports/${stage}_slack.rpt w]
    puts $record [format "worst setup slack %.1f ps, worst hold slack %.1f ps before the last round" [sta::worst_slack -max] [sta::worst_slack -min]]
    close $record
}
check_stage tru $stage $reports $checks $reports/${stage}_drc.rpt

file rename -force $output.odb.new $output.odb
file rename -force $output.def.new $output.def
