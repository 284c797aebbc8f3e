# Flat netlist of tru: the top and its eight lanes in one module of standard cells and register files

source flow/common/platform.tcl
read_asap7_lefs $::env(HANDOFF_MACRO_LEFS)
read_verilog $::env(HANDOFF_DIR)/tru.v
read_verilog $::env(HANDOFF_DIR)/tru_lane.v
link_design tru

set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    }
}
# Eight lanes of 16 register files each
puts "flat netlist: [llength [$block getInsts]] instances, $macros of them register files"
if {$macros != 128} {
    error "expected 128 register files in the flat block, found $macros"
}

write_verilog $::env(HANDOFF_FLAT_NETLIST)
