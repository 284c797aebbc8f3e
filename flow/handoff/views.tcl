# Libraries and the whole block, read by the hand-off sessions

source flow/common/platform.tcl

# Kit and register-file views of each corner. One corner is read plain, several as scenes.
# The fast RVT SIMPLE group also ships a later file, which is left out as in both levels' flows.
proc read_handoff_libs {corners} {
    global platform
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {RVT LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA} {
                set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
                read_liberty {*}$scene [lindex $files 0]
            }
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach lib $::env(HANDOFF_MACRO_LIBS) {
            read_liberty {*}$scene $lib
        }
    }
}

# Parasitics of every corner. ASAP7 has one set of extraction rules, so each corner reads the same file.
proc read_corner_spef {corners args} {
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene {*}$args
    }
}

# The top's netlist with each lane's own, linked with its hierarchy so that every lane's parasitics
# join the top's at the lane's ports
proc read_whole_block {corners} {
    read_asap7_lefs $::env(HANDOFF_MACRO_LEFS)
    read_handoff_libs $corners
    read_verilog $::env(HANDOFF_DIR)/tru.v
    read_verilog $::env(HANDOFF_DIR)/tru_lane.v
    link_design -hier tru

    set lanes {}
    foreach cell [get_cells -filter "is_hierarchical == true" *] {
        if {[string match tru_lane* [get_property $cell ref_name]]} {
            lappend lanes [get_full_name $cell]
        }
    }
    if {[llength $lanes] != 8} {
        error "expected eight tru_lane instances, found [llength $lanes]: $lanes"
    }

    read_corner_spef $corners $::env(HANDOFF_DIR)/spef/tru_SS.spef
    foreach lane [lsort -dictionary $lanes] {
        read_corner_spef $corners -path $lane $::env(HANDOFF_DIR)/spef/tru_lane_SS.spef
    }
}

# The lane alone, from its hand-off netlist and parasitics
proc read_lane_block {corners} {
    read_asap7_lefs $::env(HANDOFF_MACRO_LEFS)
    read_handoff_libs $corners
    read_verilog $::env(HANDOFF_DIR)/tru_lane.v
    link_design tru_lane
    read_corner_spef $corners $::env(HANDOFF_DIR)/spef/tru_lane_SS.spef
}
