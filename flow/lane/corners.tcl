# Slow, typical and fast views of the lane, one scene each

# Each corner takes the kit's 2021 and 2022 Liberty. The fast RVT SIMPLE group also ships a later file with the
# same cells, which is left out so that every corner is characterized alike.
proc read_lane_corners {corners} {
  global platform
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    set scene [string tolower $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
        read_liberty -corner $scene [lindex $files 0]
      }
      read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach lib $::env(LANE_MACRO_LIBS) {
      read_liberty -corner $scene $lib
    }
  }
}

# Worst setup and hold slack of each corner, and the clock tree there, appended to a report
proc report_corner_timing {report corners} {
  foreach corner $corners {
    set file [open $report a]
    puts $file "\ncorner $corner"
    close $file
    report_checks -path_delay min_max -corner $corner -format slack_only >> $report
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
  }
}

# Cells by threshold flavour, fill and taps left out
proc report_flavours {report} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set file [open $report a]
  dict for {flavour count} $counts {
    puts $file [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $file
}

# Enable paths into the clock gates, a class of their own: the gate's clock comes earlier than its sinks'
proc report_gate_enables {report corners} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
  set file [open $report a]
  puts $file "\nclock-gate enables: [llength $enables] pins"
  close $file
  if {[llength $enables] == 0} {
    return
  }
  foreach corner $corners {
    set file [open $report a]
    foreach delay {max min} {
      set path [find_timing_paths -to $enables -path_delay $delay -corner $corner]
      puts $file [format "corner %s gate enable %s slack %.1f at %s" $corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    close $file
  }
}
