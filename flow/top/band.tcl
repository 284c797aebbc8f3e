# Nets across the lane band

# Over the lanes only M6 and M7 are free for the top, so a signal net with
# pins in both strips is held to those layers; estimates and repair then see
# the crossing as it will be routed. Repair splits such nets with buffers in
# the strips, so every stage that repairs calls this again for the new nets.
proc hold_crossings_high {} {
    set block [ord::get_db_block]
    set lane_boxes [lmap lane [get_cells -filter "ref_name == tru_lane"] { [$block findInst [get_full_name $lane]] getBBox }]
    set band_middle [expr {([tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]) / 2}]
    set crossing_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set south 0
        set north 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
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
    return [llength $crossing_nets]
}
