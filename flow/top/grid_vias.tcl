# V5 cuts from the top's grid on every supply pin shape of every lane

read_db $::env(GRID_DB)
set block [ord::get_db_block]

# What the grid must give, from the specification's derivation: two cuts on
# every pin piece, two more for every further M6 pitch along a longer pin, and
# enough cuts a lane and rail in all to keep the V5 drop within its budget.
source flow/common/lane_straps.tcl
set landing_pitch $lane_m6_pitch
set lane_least $::env(GRID_VIA_LEAST)

set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
if {[llength $lanes] != 8} {
    error "expected eight lanes, found [llength $lanes]"
}

# V5 cut centres of a net, in database units
proc cut_centres {net} {
    set centres {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M5"} continue
            lassign [$box getViaXY] via_x via_y
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] ne "CUT"} continue
                lappend centres [list [expr {$via_x + ([$shape xMin] + [$shape xMax]) / 2}] \
                                      [expr {$via_y + ([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
    }
    return $centres
}

set failures 0
set lines {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set centres [lsort -integer -index 0 [cut_centres $net]]
    foreach lane $lanes {
        set inst [$block findInst $lane]
        if {[$inst getOrient] ne "R0"} {
            error "$lane is [$inst getOrient]; the pin shapes are read for R0 only"
        }
        lassign [$inst getLocation] origin_x origin_y
        set shapes {}
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                lappend shapes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                                     [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
        }
        if {![llength $shapes]} {
            error "$lane has no M5 shapes of $net_name"
        }
        # Cuts bucketed by pin column, so that each piece is counted by a
        # bisection of its column's sorted cut heights
        set columns [lsort -unique [lmap shape $shapes { list [lindex $shape 0] [lindex $shape 2] }]]
        set heights [dict create]
        set lane_box [$inst getBBox]
        foreach centre $centres {
            lassign $centre x y
            if {$x < [$lane_box xMin]} continue
            if {$x > [$lane_box xMax]} break
            foreach column $columns {
                lassign $column x_min x_max
                if {$x >= $x_min && $x <= $x_max} {
                    dict lappend heights $column $y
                    break
                }
            }
        }
        dict for {column ys} $heights {
            dict set heights $column [lsort -integer $ys]
        }

        set total 0
        set short 0
        set worst_ratio 1e9
        foreach shape $shapes {
            lassign $shape x_min y_min x_max y_max
            set cuts 0
            set column [list $x_min $x_max]
            if {[dict exists $heights $column]} {
                set ys [dict get $heights $column]
                set cuts [expr {[lsearch -sorted -integer -bisect $ys $y_max] - [lsearch -sorted -integer -bisect $ys [expr {$y_min - 1}]]}]
            }
            set length [ord::dbu_to_microns [expr {$y_max - $y_min}]]
            set need [expr {2 * max(1, int(floor($length / $landing_pitch + 1e-6)))}]
            if {$cuts < $need} {
                incr short
                puts [format "%s %s pin shape at x %.3f, y %.3f to %.3f: %d cuts, needs %d" $lane $net_name \
                    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $y_max] $cuts $need]
            }
            set worst_ratio [expr {min($worst_ratio, double($cuts) / $need)}]
            incr total $cuts
        }
        set verdict [expr {$short == 0 && $total >= $lane_least ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend lines [format "%s %s: %d pin shapes, %d short of cuts, least cuts over need %.2f, %d cuts in all (at least %d): %s" \
            $lane $net_name [llength $shapes] $short $worst_ratio $total $lane_least $verdict]
    }
}

file mkdir [file dirname $::env(GRID_VIA_REPORT)]
set file [open $::env(GRID_VIA_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

if {$failures} {
    error "$failures lane rails short of V5 cuts"
}
puts "every lane pin shape has its V5 cuts"
