# Top fill, final database, DEF and netlist, extraction and timing at SS and FF

source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/clock.tcl
read_repair_corners
read_db $::env(TOP_BUILD)/7_4_eco.odb
set ::clock_tree_built 1
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]
set_wire_values

set top_build $::env(TOP_BUILD)
set reports $top_build/reports
set block [ord::get_db_block]

# Fill
# Plain fillers only, of every flavour so that each implant gets its own.
# Decap cells put in after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# The retire decision region only steered placement and the ECO. It is taken
# out of the final database, because the sign-off command's placement check
# (check_placement in the open tools) stops with an index out of range on an
# inclusive region and gives no verdict. The south strip's exclusive region
# stays. No cell moves.
foreach group [$block getGroups] {
    if {[$group getName] eq "retire_decision"} {
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    if {[$region getName] eq "retire_decision"} {
        odb::dbRegion_destroy $region
    }
}
check_placement -verbose

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches, and
# take their final names only once the checks below have passed. The netlist
# leaves out the fill and tap cells, which have no logic pins.
write_db $top_build/6_final.odb.new
write_def $top_build/6_final.def.new
set physical_cells [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $physical_cells $top_build/6_final.v.new

# Extraction and timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/6_final.spef
read_corner_spef $top_build/6_final.spef

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the wires, it picked one
# that made the final slack read 3 ps worse than the ECO's, so it is read
# again on the extracted wires.
read_checked_sdc constraints/tru_func.sdc
set_propagated_clock [all_clocks]

set timing $reports/final_timing.rpt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
foreach corner {SS FF} {
    set file [open $timing a]
    puts $file "\ncorner $corner"
    close $file
    report_checks -path_delay min_max -corner $corner -format slack_only >> $timing
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set_case_analysis 0 [get_ports scan_en]
report_design_area >> $timing
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold.rpt
report_checks -path_delay max -from [get_ports mreq_ready] -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/final_request_ready.rpt

# Cells, fill and hold buffers
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [expr {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName] -> prefix] ? $prefix : "logic"}]
    if {[string match hold* [$inst getName]]} {
        set kind hold
    }
    dict incr counts $kind
    if {![dict exists $areas $kind]} {
        dict set areas $kind 0.0
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getArea]}]
}
set square_micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set record [open $reports/final_cells.rpt w]
dict for {kind count} $counts {
    puts $record [format "%-8s %7d %10.1f um2" $kind $count [expr {[dict get $areas $kind] / $square_micron}]]
}
set cell_area [expr {([dict get $areas logic] + [dict get $areas hold]) / $square_micron}]
puts $record [format "hold buffers %d, %.1f um2, %.1f%% of the top's cell area (%.0f um2, fill and taps left out)" \
    [dict get $counts hold] [expr {[dict get $areas hold] / $square_micron}] \
    [expr {100.0 * [dict get $areas hold] / $square_micron / $cell_area}] $cell_area]
close $record

# A netlist can't hold a wire and an instance of one name.
foreach inst [$block getInsts] {
    set instance_names([$inst getName]) 1
}
foreach net [$block getNets] {
    if {[info exists instance_names([$net getName])]} {
        stage_fail "net [$net getName] has the name of an instance"
    }
}

check_stage tru final $reports {constraints placement supply slack routed}

# Output setup against the whole block's mean, with the SDC's own checks kept
read_whole_block_sdc constraints/tru_func.sdc $reports/final_whole_block.sdc [whole_block_reference]
set whole_block [format "worst setup slack %.1f ps with the outputs also timed against the whole block's mean" [sta::worst_slack -max]]
set record [open $reports/final_whole_block.rpt w]
puts $record $whole_block
close $record
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -format end >> $reports/final_whole_block.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -digits 1 >> $reports/final_whole_block.rpt
puts "final: $whole_block"
if {[sta::worst_slack -max] < 0 && [pending_reason tru slack] eq ""} {
    error "final: $whole_block, and signoff/pending has no tru:slack row"
}

foreach name {6_final.odb 6_final.def 6_final.v} {
    file rename -force $top_build/$name.new $top_build/$name
}
