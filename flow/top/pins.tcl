# Top pins, placed by port name along the edges that the data flow sets

source flow/top/views.tcl
read_asap7_libs SS [lane_libs SS]
read_db $::env(TOP_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_length 0.3

# Nearest track of a pin layer, across the edge the pin sits on
proc track_position {layer_name position} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    expr {$origin + round(($position - $origin) / $step) * $step}
}

# One row of pins along an edge, the layers taken in turn. Positions run east
# along south and north edges and south along west and east edges.
proc place_pin_row {ports edge layers start step} {
    global die_width die_height pin_length
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
        switch $edge {
            south { set along [expr {$start + $index * $step}]; set location [list [track_position $layer $along] [expr {$pin_length / 2}]] }
            north { set along [expr {$start + $index * $step}]; set location [list [track_position $layer $along] [expr {$die_height - $pin_length / 2}]] }
            west  { set along [expr {$start - $index * $step}]; set location [list [expr {$pin_length / 2}] [track_position $layer $along]] }
            east  { set along [expr {$start - $index * $step}]; set location [list [expr {$die_width - $pin_length / 2}] [track_position $layer $along]] }
        }
        if {$edge in {south north}} {
            set size [list $width $pin_length]
        } else {
            set size [list $pin_length $width]
        }
        place_pin -pin_name [get_full_name $port] -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Lanes by query
set lanes [lsort -dictionary [lmap lane [get_cells -filter "ref_name == tru_lane"] { get_full_name $lane }]]
set lane_master [[ord::get_db] findMaster tru_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
foreach name $lanes {
    lappend lane_x [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMin]]
}

# Memory return, one column of 521 pins under each lane on M5 and M7. Within a
# column the pins follow the order of the lane's own south pins, so the port
# buffers between them need no crossing wires.
set column_inset 1.5
set column_span [expr {$lane_width - 2 * $column_inset}]
set return_widths {mrsp_valid 1 mrsp_tag 7 mrsp_data 512 mrsp_credit 1}
for {set column 0} {$column < 8} {incr column} {
    set keyed {}
    dict for {bus width} $return_widths {
        for {set bit 0} {$bit < $width} {incr bit} {
            set port [expr {$width == 1 ? "$bus\[$column\]" : "$bus\[[expr {$column * $width + $bit}]\]"}]
            set lane_pin [expr {$width == 1 ? $bus : "$bus\[$bit\]"}]
            set mterm [$lane_master findMTerm $lane_pin]
            set key [expr {$mterm eq "NULL" ? 0 : [ord::dbu_to_microns [[$mterm getBBox] xCenter]]}]
            lappend keyed [list $key $port]
        }
    }
    set ports [lmap entry [lsort -real -index 0 $keyed] { get_ports [lindex $entry 1] }]
    set step [expr {$column_span / ([llength $ports] - 1)}]
    place_pin_row $ports south {M5 M7} [expr {[lindex $lane_x $column] + $column_inset}] $step
}

# Memory request, in the middle of the south edge between lanes 3 and 4
set request [port_names mreq_*]
set request_step 0.12
set middle [expr {([lindex $lane_x 3] + $lane_width + [lindex $lane_x 4]) / 2}]
set request_start [expr {$middle - ([llength $request] - 1) * $request_step / 2}]
if {$request_start < [lindex $lane_x 3] + $lane_width - $column_inset + $request_step} {
    error "request pins run into the return columns of lanes 3 and 4"
}
place_pin_row [get_ports $request] south {M5 M7} $request_start $request_step

# Row-ID input, west edge, from the north corner down
# The side pins use M4 alone, on every second track. M4 and M6 tracks can't
# both map onto themselves when the block is mirrored about the x axis, and
# the die height is chosen so that M4's do.
set edge_step 0.096
place_pin_row [concat [get_ports {rid_valid rid_ready}] [get_ports [port_names rid_count*]] [get_ports [port_names rid_row*]]] \
    west {M4} [expr {$die_height - 1.0}] $edge_step

# Tuple output, east edge, from the north corner down
place_pin_row [concat [get_ports {tup_valid tup_ready}] [get_ports [port_names tup_slot*]] [get_ports [port_names tup_data*]]] \
    east {M4} [expr {$die_height - 1.0}] $edge_step

# Clock in the middle of the north edge, where the H-tree root sits
set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -pin_size [list 0.032 $pin_length] \
    -location [list [track_position M7 $clock_x] [expr {$die_height - $pin_length / 2}]]

# APB and its clock and reset west of the clock pin, core reset and the top's
# scan chains east of it; both keep 2 um clear around the root.
set north_step 0.12
set apb [concat [get_ports {pclk presetn psel penable pwrite pready pslverr}] \
    [get_ports [port_names paddr*]] [get_ports [port_names pwdata*]] [get_ports [port_names prdata*]]]
place_pin_row $apb north {M5 M7} [expr {$clock_x - 2.0 - ([llength $apb] - 1) * $north_step}] $north_step

set top_chains {}
foreach chain {32 33 34 35} {
    lappend top_chains [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
place_pin_row [concat [get_ports {rst_n scan_en}] $top_chains] north {M5 M7} [expr {$clock_x + 2.0}] $north_step

# Each lane's four chains above the middle of that lane
for {set lane 0} {$lane < 8} {incr lane} {
    set chains {}
    for {set chain [expr {4 * $lane}]} {$chain < 4 * $lane + 4} {incr chain} {
        lappend chains [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }
    set centre [expr {[lindex $lane_x $lane] + $lane_width / 2}]
    place_pin_row $chains north {M5 M7} [expr {$centre - 3.5 * $north_step}] $north_step
}

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 19]"
}
puts "placed [llength [$block getBTerms]] pins"

write_db $::env(TOP_BUILD)/3_pins.odb
