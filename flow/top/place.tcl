# Top placement: port buffers, the top's cells in the strips, scan chains, electrical repair

source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/band.tcl
read_asap7_libs SS [lane_libs SS]
read_db $::env(TOP_BUILD)/4_scan.odb
read_checked_sdc constraints/tru_func.sdc
set_wire_values
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Lane band closed to top cells
# The band between the strips holds only lanes, channels and margins. It has
# no rows, but without a blockage the global placer would still spread cells
# there and leave the legalizer long moves.
set lane_boxes [lmap lane [get_cells -filter "ref_name == tru_lane"] { [$block findInst [get_full_name $lane]] getBBox }]
set band_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]
set band_top [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set die [$block getDieArea]
odb::dbBlockage_create $block [$die xMin] $band_bottom [$die xMax] $band_top

# Port buffers, so no port meets a lane pin directly
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# buffer_ports leaves out inputs under case analysis, and scan_en is one.
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# buffer_ports also leaves out ports whose only other pins are on the lanes,
# which have no timing view yet: most of the return buses. They get one here.
set lane_port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set on_lane 0
    set on_cell 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tru_lane"} {
            set on_lane 1
        } else {
            set on_cell 1
        }
    }
    if {$on_lane && !$on_cell} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name lane_port_buffer_$lane_port_buffers -net_name lane_port_net_$lane_port_buffers
        incr lane_port_buffers
    }
}
puts "port buffers before lane pins: $lane_port_buffers"

# No port left on a lane pin. clk is the exception until the clock tree, whose
# root buffer will stand between the pin and every tap.
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tru_lane"} {
            lappend unbuffered [$bterm getName]
        }
    }
}
if {[llength $unbuffered]} {
    error "ports wired straight to a lane pin: [lrange [lsort -unique $unbuffered] 0 9]"
}
global_connect

# South strip fence
# The south strip holds the memory interface's port buffers, the request skid
# and the return check, nothing else. Logic that the placer spread across the
# lane band would leave wires the height of a lane that no buffer can break, so the strip is
# a fence. Its members are the skid and return check registers, the port
# buffers of the south ports, and every gate whose loads are all members
# already; a gate shared with north logic stays north, so each net crosses the
# band at most once.
set south_members [dict create]
foreach cell [get_cells {u_req_skid.* u_rsp_check.* u_reset.rst_south*}] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} {
        dict set south_members [$inst getName] 1
    }
}
foreach bterm [$block getBTerms] {
    if {![string match mreq_* [$bterm getName]] && ![string match mrsp_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "tru_lane"} {
            dict set south_members [[$iterm getInst] getName] 1
        }
    }
}

proc driven_instances {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [[$load getInst] getName]
                }
            }
            if {[llength [[$iterm getNet] getBTerms]]} {
                lappend loads "port"
            }
        }
    }
    return $loads
}

set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $south_members $name] || [[$inst getMaster] isSequential]} continue
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set loads [driven_instances $inst]
        if {![llength $loads]} continue
        set all_south 1
        foreach load $loads {
            if {![dict exists $south_members $load]} {
                set all_south 0
                break
            }
        }
        if {$all_south} {
            dict set south_members $name 1
            set grown 1
        }
    }
}

set south_region [odb::dbRegion_create $block south_strip]
$south_region setRegionType EXCLUSIVE
odb::dbBox_create $south_region [$die xMin] [$die yMin] [$die xMax] $band_bottom
set south_group [odb::dbGroup_create $south_region south_strip]
foreach name [dict keys $south_members] {
    $south_group addInst [$block findInst $name]
}
puts "south strip: [dict size $south_members] cells"

# Retire decision region
# The specification puts the retire decision in the middle of the north strip.
# Left free, the placer split the completion counters into two clusters 280 um
# apart, near the inputs they add, and the decision loop from the nonzero flags
# back to every counter crossed that gap twice in a cycle (setup -149 ps at
# placement). The unit's registers, and every gate whose loads are all
# members, are held in a 40 um wide region at the middle of the strip. The
# region is inclusive, but the legalizer still keeps other cells out of it.
# At 80 um it held 126 um2 of cells in 1,490, the west end of the strip
# filled to 85% and global routing overflowed there. At 20 um the core
# control spread along the strip and its stop count missed by 87 ps.
set retire_members [dict create]
foreach cell [get_cells u_retire.*] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential]} {
        dict set retire_members [$inst getName] 1
    }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $retire_members $name] || [dict exists $south_members $name]} continue
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set loads [driven_instances $inst]
        if {![llength $loads]} continue
        set all_retire 1
        foreach load $loads {
            if {![dict exists $retire_members $load]} {
                set all_retire 0
                break
            }
        }
        if {$all_retire} {
            dict set retire_members $name 1
            set grown 1
        }
    }
}

set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set retire_half_width [ord::microns_to_dbu 20]
set retire_region [odb::dbRegion_create $block retire_decision]
$retire_region setRegionType INCLUSIVE
odb::dbBox_create $retire_region [expr {$die_middle - $retire_half_width}] $band_top \
    [expr {$die_middle + $retire_half_width}] [$die yMax]
set retire_group [odb::dbGroup_create $retire_region retire_decision]
foreach name [dict keys $retire_members] {
    $retire_group addInst [$block findInst $name]
}
puts "retire decision region: [dict size $retire_members] cells"


# Cells outside the fence that end up south of the middle of the lane band:
# the global placer leaves some at the foot of the band beside their south
# loads, and buffers that repair adds join no group. A repair buffer wired to
# a member joins the fence, also through a chain of other new buffers. The
# rest go back to the north cell they serve, so the legalizer does not pull
# them across the band.
proc south_neighbours {inst} {
    global south_group band_middle
    set member 0
    set north ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[$neighbour getGroup] eq $south_group} {
                set member 1
            } elseif {[lindex [$neighbour getLocation] 1] >= $band_middle} {
                set north $neighbour
            }
        }
    }
    list $member $north
}

proc settle_strays {join} {
    global block south_group band_middle
    set strays {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        if {[lindex [$inst getLocation] 1] < $band_middle} {
            lappend strays $inst
        }
    }
    set joined $join
    while {$joined} {
        set joined 0
        set left {}
        foreach inst $strays {
            if {[lindex [south_neighbours $inst] 0]} {
                $south_group addInst $inst
                set joined 1
            } else {
                lappend left $inst
            }
        }
        set strays $left
    }
    foreach inst $strays {
        set north [lindex [south_neighbours $inst] 1]
        if {$north ne ""} {
            $inst setLocation {*}[$north getLocation]
        }
    }
    puts "south strip strays: [llength $strays] moved north"
}

# Global and detailed placement
# Timing-driven placement is left off because the buffers it adds on the way
# join no group and would be pulled across the band; repair follows instead.
global_placement -routability_driven -density 0.6
settle_strays 0

# Scan chains 32 to 35, stitched by location
# The APB flops run on pclk and take chain 35 alone, so that no chain changes
# clock without a lockup latch. The core flops make chains 32 to 34 in three
# stripes, west to east. The middle chain also takes the south strip's flops
# halfway along, so only it crosses the lane band, twice, and both ends of
# every chain stay near the scan pins.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Bands of four rows, taken west to east and east to west in turn, north first
proc serpentine {flops} {
    set band [ord::microns_to_dbu 1.08]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row_band [expr {-($y / $band)}]
        lappend keyed [list $row_band [expr {$row_band % 2 ? -$x : $x}] $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set core_north {}
set core_south {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port $inst] {
        pclk { lappend apb_flops $flop }
        clk {
            if {[lindex $flop 2] < $band_middle} {
                lappend core_south $flop
            } else {
                lappend core_north $flop
            }
        }
        default { error "scan flop [$inst getName] is on neither clk nor pclk" }
    }
}

set per_chain [expr {int(ceil(([llength $core_north] + [llength $core_south]) / 3.0))}]
set by_x [lsort -integer -index 1 $core_north]
set middle_end [expr {2 * $per_chain - [llength $core_south]}]
set middle [serpentine [lrange $by_x $per_chain [expr {$middle_end - 1}]]]
set half [expr {[llength $middle] / 2}]
set chains [dict create \
    32 [serpentine [lrange $by_x 0 [expr {$per_chain - 1}]]] \
    33 [concat [lrange $middle 0 [expr {$half - 1}]] [lsort -integer -index 1 $core_south] [lrange $middle $half end]] \
    34 [serpentine [lrange $by_x $middle_end end]] \
    35 [serpentine $apb_flops]]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
dict for {chain order} $chains {
    # A synchronizer's first stage never ends a chain: its output would reach
    # scan_out unqualified.
    if {[string match *_sync.stage1* [[lindex $order end 0] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # scan_in has no load yet, so it gets its port buffer here, beside its pin.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$die yMax] - [ord::microns_to_dbu 1.08]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is driven through buffers from a tie cell; the last buffer
    # takes the chain's end instead.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not a buffer"
        }
        set net [[$driver findITerm A] getNet]
        set source [[$net getFirstOutput] getInst]
        if {[string match TIE* [[$source getMaster] getName]]} break
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $source
        odb::dbNet_destroy $net
    }
    puts "scan chain $chain: [llength $order] flops"
}

# scan_en relay
# The strip's scan flops take their enable from one buffer inside the fence,
# at their centre. Without it repair drives them from the north strip, across
# the lanes, and their slew fails the limit. It comes after global placement
# so that the enable net does not pull the strip together.
set south_enables {}
set enable_x 0
foreach inst [$south_group getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL"} {
        lappend south_enables [get_pins [$inst getName]/SE]
        incr enable_x [lindex [$inst getLocation] 0]
    }
}
set enable_x [expr {$enable_x / [llength $south_enables]}]
set relay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $south_enables \
    -buffer_name scan_en_south -net_name scan_en_south \
    -location [list [ord::dbu_to_microns $enable_x] [expr {[ord::dbu_to_microns $band_bottom] / 2}]]]
$south_group addInst [sta::sta_to_db_inst $relay]
puts "scan_en relay in the south strip: [llength $south_enables] enables"

hold_crossings_high
estimate_parasitics -placement
# scan_en is held constant in the SDC, so only a fan-out limit gives its
# thousands of enable pins a buffer tree.
set_max_fanout 24 [current_design]
repair_design
global_connect

settle_strays 1
detailed_placement

# Setup repair at SS
hold_crossings_high
estimate_parasitics -placement
repair_timing -setup
hold_crossings_high
global_connect
settle_strays 1
detailed_placement
check_placement -verbose

# Timing at SS, placement parasitics
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
report_worst_slack -max > $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt

# Worst paths by kind: register to register, inputs, outputs
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_reg2reg.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_outputs.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

# Request path: mreq_ready into the south skid buffer, and the skid's
# registered free count up to the arbiter in the north strip
report_checks -path_delay max -from [get_ports mreq_ready] -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/place_request_ready.rpt
report_checks -path_delay max -from [get_cells u_req_skid.free_entries*] -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/place_request_space.rpt

# Slack here is read on placement estimates, before the clock tree and any repair on wires, so it is recorded and judged only after the last ECO round and in the
# final stage.
set record [open $reports/place_slack.rpt w]
puts $record [format "worst setup slack %.1f ps, worst hold slack %.1f ps, not judged at this stage" [sta::worst_slack -max] [sta::worst_slack -min]]
close $record
check_stage tru place $reports {constraints placement supply}

write_db $::env(TOP_BUILD)/5_place.odb
write_def $::env(TOP_BUILD)/5_place.def
