# Top supply grid: M8 and M9 over the die, M6 and M7 over the lanes' pins and in the strips

source flow/top/views.tcl
source flow/top/bumps.tcl
read_asap7_libs SS [lane_libs SS]
read_db $::env(TOP_BUILD)/3_pins.odb
set_wire_values

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# The sites must be centred on the die, so that a copy mirrored about the x
# axis puts each site of a rail on a site of the same rail.
set sites [bump_sites VSS]
set site_centre_x [expr {([lindex $bump_origin 0] + [lindex $sites end 0]) / 2}]
set site_centre_y [expr {([lindex $sites 0 1] + [lindex $sites end 1]) / 2}]
if {abs($site_centre_x - $die_width / 2) > 0.0005 || abs($site_centre_y - $die_height / 2) > 0.0005} {
    error [format "bump sites centred at (%.4f, %.4f), the die at (%.4f, %.4f)" \
        $site_centre_x $site_centre_y [expr {$die_width / 2}] [expr {$die_height / 2}]]
}

# Die grid, with the supply pins on M9. Strap offsets are centre lines.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and lower straps. Rows exist only in the strips, so the rails stay
# there; the M5 straps are cut back where they meet a lane's own M5. M5 pairs
# every 5.4 um read 2 to 4 mV less in the strips, but their via stacks left
# global routing over by a track on M2 in the north strip.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0

# M3 ties each rail to its neighbours, because the south strip's bottom rail
# gets no M5 via under the memory return pins; they are kept in the south
# strip only, after pdngen. One more M5 pair at each side of the die serves
# the cells at the ends of the rows.
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 4.5
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6 -number_of_straps 1
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$die_width - 0.78}] -number_of_straps 1

# Strip straps: one M6 pair in the 5.5 um south strip and two in the 20 um
# north strip, whose own routing takes most of its M6.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.44 -pitch 10.8 -offset 1.0 -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.44 -pitch 10.8 -offset 286.0 -number_of_straps 2

# M7 pairs that join the strip straps to M8. Over the lanes the lane grid
# takes M7, so these are cut back to the strips there, and run the full height
# only in the channels and side margins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 1.6

# M8 alternates VSS and VDD at the least spacing of 2 um wires. M9 has a
# bundle of eight straps under each site column, so that a pad lands on the
# four middle straps of its own rail. A bundle is one strap set with its net
# named eight times: sets of one strap each, 3 um apart, lost every other strap.
# M9 ends on the die edges, because by default it reaches 9 nm past them to
# cover the outer rails, and the block's supply pins must stay inside it.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
set bundle_pitch [expr {$bump_vss_shift / 8}]
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {$bundle_pitch - 2.0}] -pitch $bump_pitch \
    -offset [expr {[lindex $bump_origin 0] - 3.5 * $bundle_pitch}] -nets [concat [lrepeat 8 VDD] [lrepeat 8 VSS]] \
    -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules (V6 45 nm, V7 and
# V8 wider), so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: an M7 pair centred on each pair of the lane's full-height M5 pins,
# VSS over the VSS pin and VDD over the VDD pin, and M6 straps across the
# lane, which land two V5 bars on every pin piece of their rail.

# The abstract declares each full-height pin as a column of abutting pieces,
# so the pieces are joined before their length is judged.
proc full_height_pins {master net} {
    set columns [dict create]
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
            }
        }
    }
    set pins {}
    dict for {column spans} $columns {
        set run_start -1
        set run_end -1
        set longest 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $run_end} {
                set run_start $low
            }
            set run_end [expr {max($run_end, $high)}]
            set longest [expr {max($longest, $run_end - $run_start)}]
        }
        if {$longest > [$master getHeight] / 2} {
            lappend pins [lmap edge $column { ord::dbu_to_microns $edge }]
        }
    }
    lsort -real -index 0 $pins
}
set lane_master [[ord::get_db] findMaster tru_lane]
set vss_pins [full_height_pins $lane_master VSS]
set vdd_pins [full_height_pins $lane_master VDD]
set pair_pitch [expr {[lindex $vss_pins 1 0] - [lindex $vss_pins 0 0]}]
set pair_gap [expr {[lindex $vdd_pins 0 0] - [lindex $vss_pins 0 1]}]
set lane_strap 0.544

source flow/common/lane_straps.tcl
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tru_lane -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M6 -width $lane_m6_width -spacing [expr {$lane_m6_pitch / 2 - $lane_m6_width}] \
    -pitch $lane_m6_pitch -offset $lane_m6_offset -starts_with GROUND
add_pdn_stripe -grid lanes -layer M7 -width $lane_strap -spacing $pair_gap -pitch $pair_pitch \
    -offset [expr {[lindex $vss_pins 0 1] - $lane_strap / 2}] -number_of_straps [llength $vss_pins]
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen -failed_via_report $::env(TOP_BUILD)/grid_failed_vias.rpt

# M3 ties in the south strip only
# The ties are removed wherever they reach above the south strip, with their
# M2 vias but not the M3 patches of the via stacks, which the drop solver
# needs. The north strip's rails all have M5 vias, and with ties there and in
# the channels global routing overflowed on M2 in the north strip.
set lane_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMin
}]]
set removed 0
foreach net_name {VDD VSS} {
    set ties {}
    set doomed {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M3" && [$box yMax] > $lane_bottom
                && [$box getWireShapeType] eq "STRIPE"} {
                lappend ties [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend doomed $box
            }
        }
    }
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getTopLayer] getName] ne "M3"} continue
            lassign [$box getViaXY] x y
            foreach tie $ties {
                lassign $tie x_min y_min x_max y_max
                if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                    lappend doomed $box
                    break
                }
            }
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "M3 ties above the south strip: $removed shapes and vias removed"

# Bump landings
# Each site gets M9 bars across its bundle, within its pad, so that the pad's
# current enters all eight straps of the bundle, and the site lies on a supply
# pin of its rail for the accelerator. M9 may be at most 2 um wide (M9.W.5),
# so the landing is three bars 2 um high with 2 um between them, not one
# solid rectangle: a bar crossing a 2 um strap leaves no part of M9 wider than
# 2 um. The middle bar runs through the site itself. The bars end on the
# middle of the outer straps, because edges 1 nm apart from theirs broke the
# minimum step rule. Each bar is a pin shape of the rail.
set m9 [[ord::get_db_tech] findLayer M9]
set landing_width [expr {7 * $bundle_pitch}]
set landing_bar 2.0
set landing_bar_centres {-4.0 0.0 4.0}
foreach net_name {VDD VSS} {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set pin [lindex [[$block findBTerm $net_name] getBPins] 0]
    foreach site [bump_sites $net_name] {
        lassign $site x y
        foreach centre $landing_bar_centres {
            set box [lmap value [list [expr {$x - $landing_width / 2}] [expr {$y + $centre - $landing_bar / 2}] \
                                      [expr {$x + $landing_width / 2}] [expr {$y + $centre + $landing_bar / 2}]] {
                ord::microns_to_dbu $value
            }]
            odb::dbSBox_create $wire $m9 {*}$box STRIPE
            odb::dbBox_create $pin $m9 {*}$box
        }
    }
}
if {[expr {abs([lindex $landing_bar_centres end]) + $landing_bar / 2}] > [expr {$bump_pad / 2}]} {
    error "bump landing bars reach past the pad"
}

# Connectivity
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins on no net"
}
check_power_grid -net VDD -error_file $::env(TOP_BUILD)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(TOP_BUILD)/grid_VSS.rpt
puts "supply grid connected"

write_db $::env(TOP_BUILD)/4_grid.odb
write_def $::env(TOP_BUILD)/4_grid.def
