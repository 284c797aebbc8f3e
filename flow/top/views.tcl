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
