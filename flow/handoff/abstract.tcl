# Block abstract of tru: outline, signal pins, the M9 supply pins and obstructions

read_db $::env(HANDOFF_TOP_DB)
set block [ord::get_db_block]

# The grid also leaves supply pin shapes where its lower rails and straps meet the die edge. The
# accelerator connects on M9 only, so the abstract keeps the M9 shapes alone. The database is
# changed in this session only and never written.
set supply_layer M9
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no supply pin $name in [$block getName]"
    }
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $supply_layer} {
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {![llength $shapes]} continue
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
    }
    if {![llength [$bterm getBPins]]} {
        error "$name has no pin shape on $supply_layer"
    }
}

# Every metal layer that the block uses is blocked over the whole outline.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
