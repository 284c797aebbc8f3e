# Timing of the west and east edge ports on the final top: the row-ID inputs and the tuple outputs

source flow/top/views.tcl
source flow/common/checks.tcl
read_repair_corners
read_db $::env(TOP_BUILD)/6_final.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
read_corner_spef $::env(TOP_BUILD)/6_final.spef

set record [open $::env(EDGE_REPORT) w]
puts $record "Edge ports of the final top, constraints/tru_func.sdc, extracted wires, worst slack in ps"
foreach {group pattern} {row-ID rid_* tuple tup_*} {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    foreach corner {SS FF} {
        foreach delay {max min} {
            set line [format "%-7s %s %s" $group $corner [expr {$delay eq "max" ? "setup" : "hold "}]]
            foreach {side ports} [list inputs $inputs outputs $outputs] {
                if {![llength $ports]} continue
                set option [expr {$side eq "inputs" ? "-from" : "-to"}]
                set path [find_timing_paths $option $ports -path_delay $delay -corner $corner]
                set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
                append line [format "  %s %d ports %s" $side [llength $ports] $slack]
            }
            puts $record $line
        }
    }
}
close $record
