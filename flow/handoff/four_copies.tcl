# Four copies of tru in a test floorplan: pins on the kit's tracks, bump sites on one site grid, and the timing model linked

source flow/common/platform.tcl
set out $::env(FOUR_COPIES_DIR)
set orientations $::env(FOUR_COPIES_ORIENTATIONS)
set run $::env(FOUR_COPIES_RUN)
file mkdir $out

set failures {}
set record [open $out/$run.txt.partial w]
puts $record "Four copies of tru, orientations $orientations"
puts $record "abstract $::env(FOUR_COPIES_LEF)"
puts $record "timing models $::env(FOUR_COPIES_LIBS)"

# Placement rules of the integration notes: the allowed orientations and the bump sites in the block's frame
set allowed {}
set sites {}
set rules [open $::env(FOUR_COPIES_RULES)]
foreach line [split [read $rules] "\n"] {
    switch -- [lindex $line 0] {
        orientations { set allowed [lrange $line 1 end] }
        site { lappend sites [lrange $line 1 3] }
        "" {}
        default { error "$::env(FOUR_COPIES_RULES): line not understood: $line" }
    }
}
close $rules
if {![llength $allowed] || ![llength $sites]} {
    error "$::env(FOUR_COPIES_RULES) gives no orientations or no bump sites"
}
puts $record "orientations allowed by the integration notes: $allowed; [llength $sites] bump sites a copy"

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
# Copies 0 and 1 in a south row and copies 2 and 3 in a north row, as on a die whose memory stacks
# sit on two opposite sides, with room around them for the routing of a real top. The rows and
# columns are set further below, once the grids are known.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 50.0
set channel 40.0
set bump_pitch 50.0
proc lcm {a b} {
    expr {$a / [gcd $a $b] * $b}
}
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set die_width [expr {4 * ($width + $channel) + 2 * $margin + 1200.0}]
set die_height [expr {4 * ($height + $channel) + 2 * $margin + 300.0}]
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
# A copy keeps its pins on the tracks when its origin is a common multiple of the track steps of the
# layers its pins are on, taken apart for the two directions: vertical pins set the grid in x and
# horizontal pins the grid in y. In MX this holds only if the mirror maps each horizontal pin
# layer's tracks onto themselves, which the pin check below finds out.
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
set grid_x 1
set grid_y 1
foreach name $pin_layers {
    if {![info exists track_step($name)]} continue
    if {$layer_direction($name) eq "VERTICAL"} {
        set grid_x [lcm $grid_x $track_step($name)]
    } else {
        set grid_y [lcm $grid_y $track_step($name)]
    }
}
puts $record [format "pin layers %s, placement grid %.3f um in x and %.3f um in y" [join $pin_layers { }] \
    [expr {double($grid_x) / $dbu}] [expr {double($grid_y) / $dbu}]]

# Copies
# Copies that share a site grid and a track grid lie a common multiple of the bump pitch and the
# placement grid apart: 600 um in x and 150 um in y for 50 um sites, 0.192 um and 0.048 um. Each
# copy goes exactly where the rules put it, and the checks below find what is off.
proc snap_up {value grid} {
    global dbu
    expr {double(int(ceil($value * $dbu / $grid - 1e-9)) * $grid) / $dbu}
}
set bump_dbu [expr {round($bump_pitch * $dbu)}]
set step_x [lcm $grid_x $bump_dbu]
set step_y [lcm $grid_y $bump_dbu]
set column_pitch [snap_up [expr {$width + $channel}] $step_x]
set row_pitch [snap_up [expr {$height + $channel}] $step_y]
set x0 [snap_up $margin $grid_x]
set y0 [snap_up $margin $grid_y]
puts $record [format "copies %.3f um apart in x and %.3f um in y" $column_pitch $row_pitch]
if {[llength $orientations] != [llength $copies]} {
    error "FOUR_COPIES_ORIENTATIONS names [llength $orientations] orientations for [llength $copies] copies"
}
foreach copy $copies orientation $orientations index {0 1 2 3} {
    set location [list [expr {$x0 + ($index % 2) * $column_pitch}] [expr {$y0 + ($index / 2) * $row_pitch}]]
    place_macro -macro_name $copy -location $location -orientation $orientation -exact
    if {$orientation ni $allowed} {
        lappend failures "$copy: orientation $orientation, which the integration notes do not allow"
    }
}

# A copy moved off its place, for the check's own test
if {[info exists ::env(FOUR_COPIES_NUDGE)] && $::env(FOUR_COPIES_NUDGE) ne ""} {
    lassign $::env(FOUR_COPIES_NUDGE) copy dx dy
    set inst [$block findInst $copy]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + round($dx * $dbu)}] [expr {$bottom + round($dy * $dbu)}]
    puts $record "$copy moved by $dx $dy um"
}

foreach copy $copies {
    set inst [$block findInst $copy]
    lassign [$inst getLocation] left bottom
    puts $record [format "copy %s at %.3f %.3f, %s" $copy [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [$inst getOrient]]
}

# Bump sites on one site grid
# The accelerator's sites of each rail lie on a 50 um grid, which the first copy fixes. Every site
# of every copy, taken through its placement, must fall on a site of its own rail.
set grid_origin {}
foreach copy $copies {
    set inst [$block findInst $copy]
    set transform [$inst getTransform]
    set off {}
    foreach site $sites {
        lassign $site net x y
        set point [odb::Point x [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        $transform apply $point
        set px [$point getX]
        set py [$point getY]
        if {![dict exists $grid_origin $net]} {
            dict set grid_origin $net [list [expr {$px % $bump_dbu}] [expr {$py % $bump_dbu}]]
        }
        lassign [dict get $grid_origin $net] gx gy
        if {($px - $gx) % $bump_dbu || ($py - $gy) % $bump_dbu} {
            lappend off [format "%s site at %.3f %.3f" $net [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
        }
    }
    puts $record [format "bumps %s: %d sites checked, %d off the site grid" $copy [llength $sites] [llength $off]]
    foreach item [lrange $off 0 4] {
        puts $record "  off the grid: $item"
    }
    if {[llength $off]} {
        lappend failures "$copy: [llength $off] bump sites off the site grid of their rail"
    }
}
dict for {net origin} $grid_origin {
    puts $record [format "site grid of %s: x = %.3f um, y = %.3f um, modulo %.1f um" $net \
        [expr {double([lindex $origin 0]) / $dbu}] [expr {double([lindex $origin 1]) / $dbu}] $bump_pitch]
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

# Every pin of the first copy of each orientation that the model gives an arc must lie on a timed
# path, at every corner.
set timed_copies [dict create]
foreach copy $copies orientation $orientations {
    if {![dict exists $timed_copies $orientation]} {
        dict set timed_copies $orientation $copy
    }
}
foreach copy [dict values $timed_copies] {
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
}

# Verdict for each orientation, from the failures of its copies
foreach orientation [lsort -unique $orientations] {
    set members {}
    set misses 0
    foreach copy $copies placed $orientations {
        if {$placed ne $orientation} continue
        lappend members $copy
        incr misses [llength [lsearch -all $failures "$copy: *"]]
    }
    puts $record [format "orientation %s: %s, %s" $orientation [join $members {, }] \
        [expr {$misses ? "$misses failures" : "pins on track, bump sites on the site grid, timing model linked and timed"}]]
}
close $record

set report $out/$run.txt
file rename -force $out/$run.txt.partial $report
foreach copy [dict values $timed_copies] {
    foreach corner $corners {
        report_checks -through [get_pins $copy/tup_valid] -corner $corner -format end >> $report
        report_checks -to [get_pins $copy/tup_ready] -corner $corner -format end >> $report
    }
}

set record [open $report a]
foreach failure $failures {
    puts $record "FAIL $failure"
}
puts $record [expr {[llength $failures] ? "four copies: FAIL" : "four copies: PASS"}]
close $record
if {[llength $failures]} {
    error "four copies: [llength $failures] failures, see $report"
}
