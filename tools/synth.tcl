# Synthesis of one level of Bonette-TRU, driven by tools.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# Standard cells at the slow corner. RVT is read first, so it is the default flavour.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros and hardened blocks
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops and clock gates come later or from the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Registers keep their names, places and polarity, so the equivalence and rtl checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A higher leakage price than the default keeps SLVT to about a quarter of the cells on deep logic.
set_layout_estimate -figures {leak_price 0.1}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/1_synth.v

# reports
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_design_area > $out_dir/reports/synth_area.rpt
report_checks -path_count 20 > $out_dir/reports/synth_checks.rpt
report_wns > $out_dir/reports/synth_wns.rpt
report_tns >> $out_dir/reports/synth_wns.rpt

# Threshold flavours, counted from the cell report. SLVT must stay at or under 32% of the cells.
set counts [dict create R 0 L 0 SL 0 other 0]
set file [open $out_dir/reports/synth_cells.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  } elseif {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count name] && $name ne "cells"} {
    dict incr counts other $count
  }
}
close $file
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out_dir/reports/synth_vt.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %7d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
if {[dict get $counts SL] > 0.32 * $total} {
  error "SLVT cells are [dict get $counts SL] of $total, over 32%"
}
