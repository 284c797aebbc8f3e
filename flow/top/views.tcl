# Views read by every stage of the top

source flow/common/platform.tcl

# Lane timing view of a corner, once the routed lane has written one
proc lane_libs {corner} {
    set view [string map [list CORNER $corner] $::env(LANE_LIB)]
    if {[file exists $view]} {
        return [list $view]
    }
    puts "no lane timing view at $view: paths through the lanes stay unconstrained"
    return {}
}

proc read_top_views {corner} {
    read_asap7_lefs [list $::env(LANE_LEF)]
    read_asap7_libs $corner [lane_libs $corner]
}

# Wire values for estimates and grid analysis. The platform leaves M8 and M9
# without resistance, which stops the supply drop analysis, so they get the
# extraction rules' figures.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# Slow and fast corners in one session, so that repair sees hold at both.
# The kit holds two fast views of the SIMPLE cells; the older one is the one
# the platform's own flow reads.
proc read_repair_corners {} {
    global platform
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt {RVT LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
            }
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach lib [lane_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Extracted wires, read for each corner of the session, since a SPEF read
# without a corner does not give the fast corner the wires that sign-off uses
proc read_corner_spef {path} {
    foreach corner {SS FF} {
        read_spef -corner $corner $path
    }
}
