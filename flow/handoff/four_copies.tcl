# Four copies of tru in a test floorplan: pins on the kit's tracks, and the timing model linked

source flow/common/platform.tcl
set out $::env(FOUR_COPIES_DIR)
set orientation $::env(FOUR_COPIES_ORIENTATION)
set run $::env(FOUR_COPIES_RUN)
file mkdir $out

set failures {}
set record [open $out/$run.txt.partial w]
puts $record "Four copies of tru, orientation $orientation"
puts $record "abstract $::env(FOUR_COPIES_LEF)"
puts $record "timing models $::env(FOUR_COPIES_LIBS)"

# Views
read_asap7_lefs {}
read_lef $::env(FOUR_COPIES_LEF)
set corners [dict keys $::env(FOUR_COPIES_LIBS)]
define_corners {*}$corners
dict for {corner lib} $::env(FOUR_COPIES_LIBS) {
    read_liberty -corner $corner $lib
}
set master [[ord::get_db] findMaster tru]
if {$master eq "NULL"} {
    error "the abstract $::env(FOUR_COPIES_LEF) has no macro tru"
}

# Netlist
# Every signal pin of each copy gets a port of its own, and the copies share clk and pclk.
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    set direction [string tolower [$mterm getIoType]]
    if {[dict exists $buses $name]} {
        set bit [expr {max($bit, [dict get $buses $name width])}]
    }
    dict set buses $name [dict create direction $direction width $bit]
}
set clocks {clk pclk}
set copies {copy0 copy1 copy2 copy3}

set netlist $out/${run}_netlist.v
set file [open $netlist w]
set ports $clocks
foreach copy $copies {
    foreach name [dict keys $buses] {
        if {$name ni $clocks} {
            lappend ports ${copy}_$name
        }
    }
}
puts $file "module tru_four_copies ([join $ports {, }]);"
foreach clock $clocks {
    puts $file "  input $clock;"
}
foreach copy $copies {
    dict for {name bus} $buses {
        if {$name in $clocks} continue
        set range [expr {[dict get $bus width] >= 0 ? "\[[dict get $bus width]:0\] " : ""}]
        puts $file "  [dict get $bus direction] $range${copy}_$name;"
    }
}
foreach copy $copies {
    set connections [lmap name [dict keys $buses] {
        expr {$name in $clocks ? ".$name\($name\)" : ".$name\(${copy}_$name\)"}
    }]
    puts $file "  tru $copy ([join $connections {, }]);"
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design tru_four_copies

# Floorplan
# Four copies in a row, memory side south, with room around them for the routing of a real top.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 50.0
set channel 40.0
set die_width [expr {4 * $width + 3 * $channel + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts $record [format "die %.3f x %.3f um, copies %.3f x %.3f um" $die_width $die_height $width $height]

# Track grids as make_tracks laid them, before any later step can move them
set block [ord::get_db_block]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set name [$layer getName]
    set layer_direction($name) [$layer getDirection]
    foreach x [$grid getGridX] {
        set track_x($name,$x) 1
    }
    foreach y [$grid getGridY] {
        set track_y($name,$y) 1
    }
    set pattern [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    set track_step($name) [lindex $pattern 2]
}

# Placement grid
# A copy in R0 keeps its pins on the tracks when its origin is a common multiple of the track steps
# of the layers its pins are on.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set pin_layers {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend pin_layers [$layer getName]
            }
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
set placement_grid 1
foreach name $pin_layers {
    if {[info exists track_step($name)]} {
        set step $track_step($name)
        set placement_grid [expr {$placement_grid * $step / [gcd $placement_grid $step]}]
    }
}
proc snap_up {value grid} {
    global dbu
    expr {double(int(ceil($value * $dbu / $grid - 1e-9)) * $grid) / $dbu}
}
puts $record [format "pin layers %s, placement grid %.3f um" [join $pin_layers { }] [expr {double($placement_grid) / $dbu}]]

# Copies
# The placer puts each copy where its pins meet the tracks. Where it cannot, the copy goes exactly
# where it was asked to, and the pin check below shows what is off track.
set x [snap_up $margin $placement_grid]
set y [snap_up $margin $placement_grid]
set copy_pitch [snap_up [expr {$width + $channel}] $placement_grid]
foreach copy $copies {
    set location [list $x $y]
    if {[catch {place_macro -macro_name $copy -location $location -orientation $orientation} message]} {
        lappend failures "$copy: the placer finds no position with its pins on the tracks in $orientation"
        puts $record "$copy not aligned by the placer: [string trim $message]"
        place_macro -macro_name $copy -location $location -orientation $orientation -exact
    }
    set x [expr {$x + $copy_pitch}]
}

# A copy moved off its place, for the check's own test
if {[info exists ::env(FOUR_COPIES_NUDGE)] && $::env(FOUR_COPIES_NUDGE) ne ""} {
    lassign $::env(FOUR_COPIES_NUDGE) copy dx dy
    set inst [$block findInst $copy]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    place_macro -macro_name $copy -orientation $orientation -exact \
        -location [list [expr {double($left) / $dbu + $dx}] [expr {double($bottom) / $dbu + $dy}]]
    puts $record "$copy moved by $dx $dy um"
}

foreach copy $copies {
    set inst [$block findInst $copy]
    lassign [$inst getLocation] left bottom
    puts $record [format "copy %s at %.3f %.3f, %s" $copy [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [$inst getOrient]]
}

# Pins on tracks
# A pin lies on a track when the centre line of its shape, across the layer's direction, is a track of
# that layer.
foreach copy $copies {
    set inst [$block findInst $copy]
    set checked 0
    set off {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            set name [$layer getName]
            if {![info exists layer_direction($name)]} {
                lappend off "[$iterm getName] on $name, a layer without tracks"
                continue
            }
            if {$layer_direction($name) eq "VERTICAL"} {
                set centre [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
                set on [expr {$centre == int($centre) && [info exists track_x($name,[expr {int($centre)}])]}]
            } else {
                set centre [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
                set on [expr {$centre == int($centre) && [info exists track_y($name,[expr {int($centre)}])]}]
            }
            incr checked
            if {!$on} {
                lappend off [format "%s on %s at %.4f um" [$iterm getName] $name [expr {$centre / $dbu}]]
            }
        }
    }
    set layers {}
    foreach item $off {
        regexp { on (\S+)} $item -> layer
        dict incr layers $layer
    }
    puts $record [format "pins %s: %d shapes checked, %d off track%s" $copy $checked [llength $off] \
        [expr {[llength $off] ? " ([join [lmap {layer count} $layers { format "%s %d" $layer $count }] {, }])" : ""}]]
    foreach item [lrange $off 0 4] {
        puts $record "  off track: $item"
    }
    if {!$checked} {
        lappend failures "$copy: no pin shapes to check"
    }
    if {[llength $off]} {
        lappend failures "$copy: [llength $off] pin shapes off track"
    }
}

# Timing model linked
foreach copy $copies {
    set cell [get_cells $copy]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell eq ""} {
        lappend failures "$copy: no timing model linked"
        puts $record "link $copy: no timing model"
    } else {
        puts $record "link $copy: [get_full_name $library_cell]"
    }
}

# The model's arcs count from the block's clk pin, so the clocks are propagated as in a real top.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_propagated_clock [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
        lappend data_inputs $port
    }
}
foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Every pin of the first copy that the model gives an arc must lie on a timed path, at every corner.
set copy [lindex $copies 0]
foreach corner $corners {
    set arcs 0
    set timed 0
    set untimed {}
    foreach pin [get_pins $copy/*] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] end] in $clocks} continue
        set edges {}
        foreach clock $clocks {
            lappend edges {*}[get_timing_edges -from [get_pins $copy/$clock] -to $pin]
        }
        if {![llength $edges]} continue
        incr arcs
        if {[get_property $pin direction] eq "input"} {
            set ends [find_timing_paths -to $pin -path_delay max -corner $corner]
        } else {
            set ends [find_timing_paths -through $pin -path_delay max -corner $corner]
        }
        if {[llength $ends]} {
            incr timed
        } else {
            lappend untimed $name
        }
    }
    puts $record "timing $copy at $corner: $arcs pins with model arcs, $timed of them on timed paths"
    foreach name [lrange $untimed 0 4] {
        puts $record "  untimed: $name"
    }
    if {!$arcs} {
        lappend failures "$copy: the timer finds no arcs at $corner"
    }
    if {[llength $untimed]} {
        lappend failures "$copy: [llength $untimed] pins with arcs on no timed path at $corner"
    }
}
close $record

set report $out/$run.txt
file rename -force $out/$run.txt.partial $report
foreach corner $corners {
    report_checks -through [get_pins $copy/tup_valid] -corner $corner -format end >> $report
    report_checks -to [get_pins $copy/tup_ready] -corner $corner -format end >> $report
}

set record [open $report a]
foreach failure $failures {
    puts $record "FAIL $failure"
}
puts $record [expr {[llength $failures] ? "four copies $orientation: FAIL" : "four copies $orientation: PASS"}]
close $record
if {[llength $failures]} {
    error "four copies in $orientation: [llength $failures] failures, see $report"
}
