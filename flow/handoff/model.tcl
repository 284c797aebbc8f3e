# Timing model of tru at one corner, and the clock insertion that the accelerator's tree balances against

source flow/handoff/views.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
read_whole_block [list $corner]

# The model is written without driving cells on the ports. A driver on the clock port would be counted
# into every arc of the model, which hides hold at the accelerator's top.
set source [open $handoff/tru_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set model_sdc $work/tru_model.sdc
set file [open $model_sdc w]
puts $file [join $lines "\n"]
close $file

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The SDC sets output loads after the parasitics were read, and such a load is timed wrongly until the
# SPEF is read again. The port nets are all in the top.
read_spef $handoff/spef/tru_SS.spef

puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps at %s" [sta::worst_slack -max] [sta::worst_slack -min] $corner]

write_timing_model -library_name tru_$corner -cell_name tru $handoff/tru_$corner.lib

# Clock insertion
# Late arrivals of the rising clk edge at every flop and at both clock pins of every register file,
# since a register file counts as a register by its read clock alone.
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
        foreach macro_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $macro_pin]} {
                lappend arrivals [get_property $macro_pin arrival_max_rise]
            }
        }
    } else {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
set record [open $handoff/insertion_$corner.txt w]
puts $record [format "clock insertion %s: mean %.1f ps, min %.1f ps, max %.1f ps over %d clock pins (flops and register files)" \
    $corner $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count]
close $record
