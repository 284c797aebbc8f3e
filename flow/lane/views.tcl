# Timing view of the routed lane at one corner, and at the slow corner its abstract

source flow/common/platform.tcl
source flow/lane/corners.tcl
set corner $::env(LANE_CORNER)
set scene [string tolower $corner]
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_lane_corners [list $corner]
read_db $::env(LANE_DIR)/6_final.odb

set views $::env(LANE_DIR)/views
file mkdir $views

# The view is written without driving cells on the ports. A driver on the clock port would be counted into
# every arc of the model, which hides hold at the top.
set source [open constraints/tru_lane_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set view_sdc [open $views/tru_lane_views.sdc w]
puts $view_sdc [join $lines "\n"]
close $view_sdc

set ::clock_tree_built 1
read_sdc $views/tru_lane_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LANE_DIR)/6_final.spef

write_timing_model -library_name tru_lane_$corner -cell_name tru_lane $views/tru_lane_$corner.lib

# Clock insertion from the clk pin to the flops and register files, for balancing the tree of the top
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
set record [open $views/insertion_$corner.txt w]
puts $record [format "clock insertion %s: mean %.1f ps, min %.1f ps, max %.1f ps over %d clock pins (flops and register files)" \
  $corner $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $count]
close $record

# The top balances its tree to the mean at the slow corner, which it reads as a bare number in ps.
if {$corner eq "SS"} {
  set record [open $::env(LANE_DIR)/reports/cts_latency.txt w]
  puts $record [format %.1f $mean]
  close $record
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tru_lane.lef
}
