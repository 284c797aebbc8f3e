# Netlist of the routed lane without its fill and tap cells, which have no logic pins

read_db $::env(HANDOFF_LANE_DB)

set block [ord::get_db_block]
set physical_cells [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical_cells $::env(HANDOFF_NETLIST)
