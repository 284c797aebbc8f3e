# ASAP7 views for both levels

set platform $::env(PLATFORM_DIR)

proc read_asap7_lefs {macro_lefs} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# corner is SS, TT or FF; the macros have one typical view for every corner
proc read_asap7_libs {corner macro_libs} {
  global platform
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}
