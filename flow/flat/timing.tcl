# Flat timing of tru with every lane's own netlist and parasitics, one corner and mode a session

source flow/common/platform.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set run ${mode}_$corner

# Views
# The kit ships a second, later fast SIMPLE file for RVT. The first one is taken at every corner, as in
# the stage scripts of both levels.
read_asap7_lefs $::env(FLAT_MACRO_LEFS)
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty $lib
}

# Netlists
# The hierarchy is kept, so that each lane's ports stay hierarchical pins where read_spef -path joins the
# lane's parasitics to the top's.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design -hier tru

set lanes {}
foreach cell [get_cells -filter "is_hierarchical == true" *] {
    if {[string match tru_lane* [get_property $cell ref_name]]} {
        lappend lanes [get_full_name $cell]
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
    error "expected eight tru_lane instances, found [llength $lanes]: $lanes"
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The register files have a typical view only, so they take the lane's 10% derate here too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# The SDC sets output loads after the parasitics were read, and such a load is timed wrongly until the
# SPEF is read again. The port nets are all in the top.
read_spef $::env(FLAT_TOP_SPEF)

# Report header
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary_file $reports/$run.rpt
set paths_file $reports/${run}_paths.rpt
set summary [open $summary_file.partial w]
file delete $paths_file.partial

puts $summary "Flat timing of tru, mode $mode, corner $corner (times in ps)"
puts $summary ""
foreach {label origin copy} {"top netlist" FLAT_TOP_ORIGIN FLAT_TOP_NETLIST "top parasitics" FLAT_TOP_SPEF_ORIGIN FLAT_TOP_SPEF
                             "lane netlist" FLAT_LANE_ORIGIN FLAT_LANE_NETLIST "lane parasitics" FLAT_LANE_SPEF_ORIGIN FLAT_LANE_SPEF} {
    puts $summary [format "input %-16s %s, copied %s UTC to %s" $label $::env($origin) \
        [clock format [file mtime $::env($copy)] -gmt 1 -format "%Y-%m-%d %H:%M"] $::env($copy)]
}
puts $summary [format "input %-16s %s" constraints $::env(FLAT_SDC)]
puts $summary "The netlists are read without fill and tap cells."
puts $summary "lanes [join $lanes { }]"

# Annotation
# Drivers without parasitics are counted, and those among them that drive a load are named: every one of
# those would be timed with no wire. A driver that cannot be looked up by its name counts as loaded.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
puts $summary "unannotated drivers $unannotated, with loads [llength $loaded] [join [lrange $loaded 0 9] { }]"
puts $summary ""

# Whole design
puts $summary [format "design setup worst %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "design hold worst %.1f tns %.1f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary ""

# Worst path by boundary
set top_cells [get_cells -filter "full_name !~ u_lane*" *]
set lane_cells [dict create]
foreach lane $lanes {
    dict set lane_cells $lane [get_cells $lane/*]
}
set all_lane_cells [concat {*}[dict values $lane_cells]]

set classes {}
for {set index 0} {$index < [llength $lanes] - 1} {incr index} {
    set from [lindex $lanes $index]
    set to [lindex $lanes $index+1]
    lappend classes "lane to lane" "chain $from to $to" [dict get $lane_cells $from] [dict get $lane_cells $to]
}
lappend classes "lanes to top" "lanes to top" $all_lane_cells $top_cells
lappend classes "top to lanes" "top to lanes" $top_cells $all_lane_cells
foreach lane $lanes {
    lappend classes "inside a lane" "inside $lane" [dict get $lane_cells $lane] [dict get $lane_cells $lane]
}
lappend classes "ports to lanes" "ports to lanes" [all_inputs] $all_lane_cells
lappend classes "lanes to ports" "lanes to ports" $all_lane_cells [all_outputs]
lappend classes "inside the top" "inside top" [concat $top_cells [all_inputs]] [concat $top_cells [all_outputs]]

proc worst_path {delay from to} {
    set worst ""
    foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set excerpts [dict create]
puts $summary [format "%-28s %9s %9s   %s" "boundary" "setup" "hold" "worst hold path"]
foreach {kind name from to} $classes {
    set slacks {}
    foreach delay {max min} {
        set end [worst_path $delay $from $to]
        if {$end eq ""} {
            lappend slacks none
            set path($delay) "no path"
            continue
        }
        set slack [get_property $end slack]
        lappend slacks [format %.1f $slack]
        set path($delay) "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        if {![dict exists $excerpts $kind $delay] || $slack < [lindex [dict get $excerpts $kind $delay] 0]} {
            dict set excerpts $kind $delay [list $slack $name [get_property $end startpoint] [get_property $end endpoint]]
        }
    }
    puts $summary [format "boundary %-19s %9s %9s   %s" [join $name _] {*}$slacks $path(min)]
}
puts $summary ""

# Path excerpts, the worst of each kind
foreach kind [dict keys $excerpts] {
    foreach delay {max min} {
        if {![dict exists $excerpts $kind $delay]} continue
        lassign [dict get $excerpts $kind $delay] slack name start end
        set file [open $paths_file.partial a]
        set title [expr {$name eq $kind ? $kind : "$kind ($name)"}]
        puts $file "#### $title, [expr {$delay eq "max" ? "setup" : "hold"}], slack [format %.1f $slack]"
        close $file
        report_checks -through $start -to $end -path_delay $delay -group_path_count 1 -digits 1 \
            -fields {slew cap} >> $paths_file.partial
    }
}

# Clock targets
# Late arrivals of the rising clk edge throughout, as in the tap report of the top and the lane's own
# insertion figures. A tap is the lane's clock root, the first cell inside its clk pin.
puts $summary "clock arrivals of clk, late, rising"
set taps {}
foreach lane $lanes {
    set roots [get_pins -of_objects [get_nets $lane/clk] -filter "direction == input && is_hierarchical == false"]
    set arrival [tcl::mathfunc::max {*}[lmap pin $roots { get_property $pin arrival_max_rise }]]
    dict set taps $lane $arrival
    puts $summary [format "tap %-24s %8.1f  at %s" $lane/clk $arrival [join [lmap pin $roots { get_full_name $pin }] { }]]
}
set tap_first [tcl::mathfunc::min {*}[dict values $taps]]
set tap_last [tcl::mathfunc::max {*}[dict values $taps]]
puts $summary [format "tap spread %.1f over %d taps (first %.1f, last %.1f)" \
    [expr {$tap_last - $tap_first}] [dict size $taps] $tap_first $tap_last]

# Sinks
# A register file counts as a register by its read clock alone, so its write clock is added by hand.
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
        foreach macro_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $macro_pin]} {
                lappend sinks [list $macro_pin "register-file pins"]
            }
        }
    } elseif {[string match u_lane* [get_full_name $cell]]} {
        lappend sinks [list $pin "lane flops"]
    } else {
        lappend sinks [list $pin "top flops"]
    }
}

# Insertion and skew
set counts [dict create "top flops" 0 "lane flops" 0 "register-file pins" 0]
set arrivals {}
set middle_all {}
set middle_top {}
set inside {}
foreach sink $sinks {
    lassign $sink pin kind
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict incr counts $kind
    lappend arrivals [list $late $name]
    if {$kind ne "register-file pins"} {
        lappend middle_all [expr {($early + $late) / 2}]
    }
    if {$kind eq "top flops"} {
        lappend middle_top [expr {($early + $late) / 2}]
    } else {
        dict lappend inside [lindex [split $name /] 0] [expr {$late - [dict get $taps [lindex [split $name /] 0]]}]
    }
}
foreach lane $lanes {
    set values [dict get $inside $lane]
    puts $summary [format "lane %-23s tap to sinks %.1f to %.1f, mean %.1f over %d pins" $lane \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] first first_pin
lassign [lindex $arrivals end] last last_pin
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
set measured [join [lmap {name count} $counts { format "%d %s" $count $name }] ", "]
puts $summary [format "insertion max %.1f at %s (min %.1f, mean %.1f) over %d pins: %s" \
    $last $last_pin $first $mean [llength $arrivals] $measured]
puts $summary [format "skew %.1f over %d pins (earliest %s)" [expr {$last - $first}] [llength $arrivals] $first_pin]
with_output_to_variable latency { report_clock_latency -clock clk -digits 1 }
if {[regexp {\n\s*(-?[0-9.]+)\s+skew} $latency -> mixed]} {
    puts $summary "skew of early against late arrivals $mixed"
}

# Port budgets of the SDC count from the mean register arrival. Flat, that mean covers the lanes' flops
# too, where the top alone sees only its own.
set reference [at_mean_arrival clk]
set reference_pin [lindex $reference end]
puts $summary [format "port reference %s at %.1f; mean of flops %.1f flat, %.1f over the top's own" \
    [get_full_name $reference_pin] \
    [expr {([get_property $reference_pin arrival_min_rise] + [get_property $reference_pin arrival_max_rise]) / 2}] \
    [expr {[tcl::mathop::+ {*}$middle_all] / [llength $middle_all]}] \
    [expr {[tcl::mathop::+ {*}$middle_top] / [llength $middle_top]}]]
puts $summary ""
puts $summary "end of report"
close $summary

file rename -force $paths_file.partial $paths_file
file rename -force $summary_file.partial $summary_file
