# Doctored copies of the top's grid database for the grid checks' bad inputs:
# GRID_FAULT is lane3_no_v5, lane5_half_v5 or north_rails_ends_only

read_db $::env(GRID_DB)
set block [ord::get_db_block]
set fault $::env(GRID_FAULT)

proc via_of {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return $via
}

proc inside {x y box} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

set lane_top [[[$block findInst u_lane0] getBBox] yMax]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
        set doomed {}
        set kept 0
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set bottom [[[via_of $box] getBottomLayer] getName]
            lassign [$box getViaXY] x y
            switch $fault {
                lane3_no_v5 {
                    if {$bottom eq "M5" && [inside $x $y [[$block findInst u_lane3] getBBox]]} {
                        lappend doomed $box
                    }
                }
                lane5_half_v5 {
                    if {$bottom eq "M5" && [inside $x $y [[$block findInst u_lane5] getBBox]] && [incr kept] % 2} {
                        lappend doomed $box
                    }
                }
                north_rails_ends_only {
                    set x_um [ord::dbu_to_microns $x]
                    if {$bottom eq "M4" && $y > $lane_top && $x_um > 3.0 && $x_um < $die_width - 3.0} {
                        lappend doomed $box
                    }
                }
                default {
                    error "unknown fault $fault"
                }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
if {!$removed} {
    error "$fault removed nothing"
}
puts "$fault: $removed vias removed"
write_db $::env(GRID_FAULT_DB)
write_def $::env(GRID_FAULT_DEF)
