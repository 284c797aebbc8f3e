# Flat timing of tru at each port, for the comparison with its timing models

source flow/common/platform.tcl
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_CHECK_DIR)
file mkdir $out

# Views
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
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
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

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Constraints
# The models are written from the SDC without its driving cells, so the flat design is timed from the
# same lines. With a driver on clk, every arc would carry that driver's delay.
set original [open $::env(MODEL_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $original] "\n"] {^\s*set_driving_cell}]
close $original
set sdc $out/tru_func_models.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file

# The models' delay arcs carry no derate, and a timer derates them as it derates every other cell, so
# the comparison applies the SDC's own cell derates to them. Their setup and hold arcs have it inside.
set derates {early 1.0 late 1.0}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "set_timing_derate" || "-cell_delay" ni $words || [string first {[} $line] >= 0} continue
    foreach edge {early late} {
        if {"-$edge" in $words || ("-early" ni $words && "-late" ni $words)} {
            dict set derates $edge [lindex $words end]
        }
    }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Output loads set after the parasitics are timed wrongly until the SPEF is read again.
read_spef $::env(FLAT_TOP_SPEF)

# Figures at every port
# Setup and hold count from the block's clk pin: the data path from the port to the register, plus the
# library check, less the register's clock arrival. Clock uncertainty stays out, as in the models.
# Paths under a max-delay bound have no clock relation at the block's edge and are only counted.
set record [open $out/flat_$corner.txt.partial w]
puts $record "Flat port timing of tru, corner $corner (ps, fF)"
puts $record "constraints $::env(MODEL_SDC) without set_driving_cell"
puts $record "lanes [join [lsort -dictionary $lanes] { }]"
puts $record [format "cell derate early %s late %s" [dict get $derates early] [dict get $derates late]]

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        set name [get_full_name $pin]
        lappend clock_ports $name
        puts $record [format "clock %s %s slew %.2f" [get_full_name $clock] $name \
            [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
}

# The arrival at an input is its input delay, the same for both edges.
proc port_arrival {port delay} {
    set rise [get_property $port arrival_${delay}_rise]
    set fall [get_property $port arrival_${delay}_fall]
    if {abs($rise - $fall) > 0.01} {
        error "[get_full_name $port]: $delay arrival $rise rising and $fall falling"
    }
    return $rise
}

set picoseconds 1e12
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    set found 0
    set bounds 0
    foreach delay {max min} {
        foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
            if {[$end is_path_delay]} {
                puts $record "bound $name $delay [get_full_name [get_property $end endpoint]]"
                incr bounds
                continue
            }
            set start [port_arrival $port $delay]
            set path [expr {[$end data_arrival_time] * $picoseconds - $start}]
            set check [expr {[$end margin] * $picoseconds}]
            set clock_arrival [expr {[$end target_clk_delay] * $picoseconds}]
            if {$delay eq "max"} {
                set kind setup
                set value [expr {$path + $check - $clock_arrival}]
            } else {
                set kind hold
                set value [expr {$check + $clock_arrival - $path}]
            }
            puts $record [format "input %s %s %s %.2f slew %.2f at %s" $name $kind \
                [get_full_name [get_property $end endpoint_clock]] $value $slew [get_full_name [get_property $end endpoint]]]
            incr found
        }
    }
    if {!$found && !$bounds} {
        puts $record "input $name none"
    }
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    set clocks {}
    set bounds 0
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
        if {[$end is_path_delay]} {
            incr bounds
            continue
        }
        lappend clocks [get_full_name [get_property $end startpoint_clock]]
    }
    if {![llength $clocks]} {
        puts $record [expr {$bounds ? "bound $name max" : "output $name none"}]
        continue
    }
    set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
    set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
    puts $record [format "output %s late %s %.2f load %.2f" $name [join [lsort -unique $clocks] ,] $late $load]
    puts $record [format "output %s early %s %.2f load %.2f" $name [join [lsort -unique $clocks] ,] $early $load]
}
puts $record "end of figures"
close $record
file rename -force $out/flat_$corner.txt.partial $out/flat_$corner.txt
