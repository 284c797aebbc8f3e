# Static drop of the top's grid at the grid stage, fed at the bump sites

source flow/top/views.tcl

# The grid stage's DEF where one is given (the open solver reads no other
# tool's database), else its database
if {[info exists ::env(GRID_DEF)] && $::env(GRID_DEF) ne ""} {
    read_asap7_lefs [list $::env(LANE_LEF)]
    read_asap7_libs TT [lane_libs TT]
    read_def $::env(GRID_DEF)
} else {
    read_asap7_libs TT [lane_libs TT]
    read_db $::env(GRID_DB)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set work $::env(GRID_DROP_DIR)
file mkdir $work
set report_lines {}
proc note {line} {
    lappend ::report_lines $line
    puts $line
}

# The sign-off run's resistances for the kit, in ohms a square and a cut
set resistance {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
    V9 6.3 Pad 0.401
}
dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# The sign-off run's supply, and the top's 2% share of the drop taken at the
# slow corner's 0.63 V. The loads are the typical corner's, which is the
# heavier case: at 0.63 V the cells' switching power falls with the square of
# the supply, so a lane draws 5% less current there, its fixed 3 mW macros
# included.
set supply 0.7
set limit_mv [expr {0.02 * 0.63 * 1000}]

# Loads: each lane at its own sign-off run's power, and the top's cells as an
# even share of their estimate over the cells placed so far.
set lane_mw $::env(LANE_POWER_MW)
set lanes {}
set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {[[$inst getMaster] isBlock]} {
        lappend lanes $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $lanes] != 8 || ![llength $cells]} {
    error "expected eight placed lanes and some placed cells, found [llength $lanes] and [llength $cells]"
}
foreach inst $lanes {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_mw * 1e-3}]
}

# The top's share is spread by row length, so that each cell stands for the
# part of its row up to half way to its neighbours, and the load is even over
# the strips whatever the cells placed so far.
set cell_mw $::env(TOP_CELL_MW)
set rows [dict create]
foreach inst $cells {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list [expr {$x + [[$inst getMaster] getWidth] / 2}] $inst]
}
set row_start [[$block getDieArea] xMin]
set row_end [[$block getDieArea] xMax]
set row_length 0
set shares {}
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set last [expr {[llength $row] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $row $index] centre inst
        set west [expr {$index == 0 ? $row_start : ($centre + [lindex $row $index-1 0]) / 2}]
        set east [expr {$index == $last ? $row_end : ($centre + [lindex $row $index+1 0]) / 2}]
        lappend shares [list $inst [expr {$east - $west}]]
        incr row_length [expr {$east - $west}]
    }
}
foreach share $shares {
    lassign $share inst length
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * 1e-3 * $length / $row_length}]
}
note [format "loads: 8 lanes at %.1f mW, %d top cells sharing %.1f mW, %.1f mW in all" \
    $lane_mw [llength $cells] $cell_mw [expr {8 * $lane_mw + $cell_mw}]]

# Feed points, read from the generated sign-off settings. Every line must be
# understood, and every point must lie on an M9 wire of its own net.
set file [open $::env(BUMP_SOURCES)]
set source_lines [split [read $file] "\n"]
close $file
set sources [dict create]
set net ""
foreach line $source_lines {
    if {[regexp {^\s*(#.*)?$} $line] || $line eq {[power]}} continue
    if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net]} continue
    if {$line eq "\]"} {
        set net ""
        continue
    }
    set points [regexp -all -inline {\["M9", (-?[0-9.]+), (-?[0-9.]+)\]} $line]
    if {$net eq "" || ![llength $points] ||
        [string trim [regsub -all {\["M9", -?[0-9.]+, -?[0-9.]+\],?} $line ""]] ne ""} {
        error "unread line in $::env(BUMP_SOURCES): $line"
    }
    foreach {match x y} $points {
        dict lappend sources $net [list $x $y]
    }
}
foreach net {VDD VSS} {
    if {![dict exists $sources $net]} {
        error "no feed points for $net in $::env(BUMP_SOURCES)"
    }
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set file [open $work/$net.vsrc w]
    foreach point [dict get $sources $net] {
        lassign $point x y
        set x_dbu [ord::microns_to_dbu $x]
        set y_dbu [ord::microns_to_dbu $y]
        set on_strap 0
        foreach strap $straps {
            lassign $strap x_min y_min x_max y_max
            if {$x_dbu >= $x_min && $x_dbu <= $x_max && $y_dbu >= $y_min && $y_dbu <= $y_max} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            error "feed point ($x, $y) lies on no M9 wire of $net; the feed points need make top-bumps"
        }
        puts $file [format "%.3f, %.3f, 0.2, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $file
    note "$net: [llength [dict get $sources $net]] feed points"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Solve one net and read back the drop at every pin, in mV
proc solve {net tag} {
    global work supply
    set voltages $work/$net.$tag.voltage.csv
    if {$tag eq "grid"} {
        analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $voltages \
            -enable_em -em_outfile $work/$net.current.csv
    } else {
        analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $voltages
    }
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
    set drops [dict create]
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        dict set drops $inst [list [expr {abs($volts - $nominal) * 1000}] $x $y]
    }
    close $file
    if {![dict size $drops]} {
        error "no pin voltages for $net in $voltages"
    }
    return $drops
}

# The worst pin of each part: the lanes, and the top's cells in the north
# and in the south strip
set lane_names [lmap inst $lanes { $inst getName }]
set lane_box [[lindex $lanes 0] getBBox]
set band_middle [ord::dbu_to_microns [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]]
proc part {inst y} {
    global lane_names band_middle
    if {$inst in $lane_names} {
        return lane
    }
    return [expr {$y > $band_middle ? "north" : "south"}]
}
proc worst {drops kind} {
    set found {"" 0 0 0}
    dict for {inst entry} $drops {
        lassign $entry drop x y
        if {[part $inst $y] eq $kind && $drop > [lindex $found 1]} {
            set found [list $inst {*}$entry]
        }
    }
    return $found
}

set kinds {lane north south}
set failures 0
foreach net {VDD VSS} {
    set drops [solve $net grid]
    dict set solutions $net $drops
    foreach kind $kinds {
        lassign [worst $drops $kind] inst drop x y
        if {$inst eq ""} {
            error "no $kind pin in the $net solution"
        }
        dict set worst_by_net $net $kind $inst
        set verdict [expr {$drop <= $limit_mv ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        note [format "%s: worst %-5s %s, %.2f mV (%.2f%% of %.2f V) at (%.1f, %.1f), limit %.1f mV: %s" \
            $net $kind $inst $drop [expr {$drop / $supply / 10}] $supply $x $y $limit_mv $verdict]
    }
    set lane_list {}
    foreach inst $lane_names {
        lappend lane_list [format "%s %.2f" $inst [lindex [dict get $drops $inst] 0]]
    }
    note "  lanes (mV): [join [lsort -dictionary $lane_list] {, }]"
}

# Share of each layer in the drop of those pins, on request, as it takes 32
# more solutions. The drop at a pin is homogeneous in the resistances, so the
# changes from raising each layer's resistance by a small step, divided by
# that step, add up to the drop.
set step 0.05
set share_nets {}
if {[info exists ::env(GRID_DROP_SHARES)] && $::env(GRID_DROP_SHARES)} {
    set share_nets {VDD VSS}
}
set layers {M9 V8 M8 V7 M7 V6 M6 V5 M5 V4 V3 M3 V2 M2 V1 M1}
foreach net $share_nets {
    set shares [dict create]
    foreach layer $layers {
        [$tech findLayer $layer] setResistance [expr {[dict get $resistance $layer] * (1 + $step)}]
        set drops [solve $net raised_$layer]
        [$tech findLayer $layer] setResistance [dict get $resistance $layer]
        foreach kind $kinds {
            set inst [dict get $worst_by_net $net $kind]
            set base [lindex [dict get $solutions $net $inst] 0]
            set share [expr {([lindex [dict get $drops $inst] 0] - $base) / $step}]
            dict set shares $kind $layer $share
        }
    }
    foreach kind $kinds {
        set total 0
        set listed {}
        dict for {layer share} [dict get $shares $kind] {
            set total [expr {$total + $share}]
            if {$share >= 0.05} {
                lappend listed [format "%s %.2f" $layer $share]
            }
        }
        note [format "%s worst %-5s by layer (mV, sum %.2f): %s" $net $kind $total [join $listed {, }]]
    }
}

file mkdir [file dirname $::env(GRID_DROP_REPORT)]
set file [open $::env(GRID_DROP_REPORT) w]
puts $file [join $report_lines "\n"]
close $file

if {$failures} {
    error "supply drop over the top's share at $failures of the six worst pins"
}
puts "grid drop within the top's share"
