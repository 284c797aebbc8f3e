# Top placement: port buffers, the top's cells in the strips, electrical repair

source flow/top/views.tcl
read_asap7_libs SS [lane_libs SS]
read_db $::env(TOP_BUILD)/4_grid.odb
read_sdc constraints/tru_func.sdc
set_wire_values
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

# Band crossings
# Over the lanes only M6 and M7 are free for the top, so a net with pins in
# both strips is held to those layers; estimates and repair then see the
# crossing as it will be routed.
set crossing_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set south 0
    set north 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "tru_lane"} continue
        if {[lindex [$inst getLocation] 1] < $band_middle} {
            set south 1
        } else {
            set north 1
        }
    }
    if {$south && $north} {
        lappend crossing_nets [$net getName]
    }
}
if {[llength $crossing_nets]} {
    set_net_routing -layers M6-M7 [get_nets $crossing_nets]
}
puts "nets across the lane band: [llength $crossing_nets]"
estimate_parasitics -placement
repair_design
global_connect

settle_strays 1
detailed_placement

# Setup repair at SS
estimate_parasitics -placement
repair_timing -setup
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

write_db $::env(TOP_BUILD)/5_place.odb
write_def $::env(TOP_BUILD)/5_place.def
