# Abstract of the floorplanned lane for the top: outline, pins, supply straps and blockages

source flow/common/platform.tcl
source flow/common/lane_straps.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/2_4_pdn.odb

# Supply pins in pieces
# The top's drop solver joins a block's supply to the centre of each pin
# shape, so each full-height strap is declared as one piece per crossing top
# M6 strap of its rail, a pitch long and centred on it, with pitch and phase
# taken from the top's lane grid. The metal, the short pins over the banks and
# the databases on disk stay as they are.
set block [ord::get_db_block]
set lane_height [[$block getDieArea] dy]
set pitch [ord::microns_to_dbu $lane_m6_pitch]
set width [ord::microns_to_dbu $lane_m6_width]
set phases [dict create \
    VSS [ord::microns_to_dbu $lane_m6_offset] \
    VDD [ord::microns_to_dbu [expr {$lane_m6_offset + $lane_m6_pitch / 2}]]]

dict for {net phase} $phases {
    set bterm [$block findBTerm $net]
    set pieces 0
    set straps 0
    foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status

        foreach shape $kept {
            lassign $shape layer x_min y_min x_max y_max
            if {[$layer getName] ne "M5" || $y_max - $y_min <= $lane_height / 2} {
                odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
                continue
            }
            set first [expr {int(floor(double($y_min - $width / 2 - $phase) / $pitch)) + 1}]
            set last [expr {int(ceil(double($y_max + $width / 2 - $phase) / $pitch)) - 1}]
            if {$last < $first} {
                error "$net strap at x [ord::dbu_to_microns $x_min] has no M6 crossing"
            }
            for {set index $first} {$index <= $last} {incr index} {
                set centre [expr {$phase + $index * $pitch}]
                set low [expr {$index == $first ? $y_min : $centre - $pitch / 2}]
                set high [expr {$index == $last ? $y_max : $centre + $pitch / 2}]
                odb::dbBox_create $bpin $layer $x_min $low $x_max $high
                incr pieces
            }
            incr straps
        }
    }
    puts "$net: $straps full-height straps declared as $pieces pieces"
}

file mkdir $::env(LANE_DIR)/abstract
write_abstract_lef -bloat_occupied_layers $::env(LANE_DIR)/abstract/tru_lane.lef
