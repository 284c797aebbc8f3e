# Scan flops in place of the top's own flops

source flow/top/views.tcl
read_asap7_libs SS [lane_libs SS]
read_db $::env(TOP_BUILD)/4_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# DFFHQNxN becomes SDFHxN of the same flavour; both have QN only, so the data
# keeps its polarity and each chain inverts from flop to flop. The stages of
# the two reset synchronizers stay plain, because a chain through them would
# let the shift clock reset the core.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[regexp {^u_reset\.u_\w+_sync\.} $name]} {
        lappend kept $name
        continue
    }
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer stages kept plain"
if {[llength $kept] != 6} {
    error "expected the six stages of the two reset synchronizers, found: $kept"
}

global_connect
write_db $::env(TOP_BUILD)/4_scan.odb
