# Register-file placement, halos and well taps

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc banks_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Columns: four banks a row, all R0, so their pins (left edge, M4) face west. The east bank is flush with the
# core, and the rest of the width is split into equal channels west of each bank for pin access and hold buffers.
set macro_width 8.36
set site_width 0.054
set channel [expr {($core_right - $core_left - 4 * $macro_width) / 4}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_right - (4 - $column) * $macro_width - (3 - $column) * $channel}]
  lappend column_x [snap_down [expr {$x - $core_left}] $site_width]
}
set column_x [lmap x $column_x {expr {$x + $core_left}}]

# Macro rows start on a 2.16 um step, where placement rows and the M4 pin tracks of the macros agree.
set row_step 2.16

# Horizontal wires can cross the banks only between their rows (M2 and M4 are blocked over them), so each group
# of two bank rows leaves a corridor between its rows. The slice needs more room than the page buffer, because
# the read data of all eight banks meet in the prefetch buffer and in the retire select next to the north pins.
# Trial routes at placement found about 2,900 crowded gcells round the slice with a 6.48 um corridor and a
# 10.8 um band above it, and about 110 with a 10.8 um corridor and a 21.6 um band.
set page_corridor 6.48
set slice_corridor 10.8
set north_band 21.6

# page buffer at the south, banks 0 to 3 in the lower row, above a band for the return registers
set page_banks [banks_of fakeregfile_128x64]
set page_bottom 8.64
set page_y [list $page_bottom [expr {ceil(($page_bottom + 33.6 + $page_corridor) / $row_step) * $row_step}]]
foreach name $page_banks {
  set bank [lsearch -exact $page_banks $name]
  place_macro -macro_name $name -orientation R0 \
    -location [list [lindex $column_x [expr {$bank % 4}]] [lindex $page_y [expr {$bank / 4}]]]
}

# window slice at the north, banks 0 to 3 in the upper row, below the band for the north port registers
set slice_banks [banks_of fakeregfile_64x64]
set slice_top [snap_down [expr {$core_top - $north_band - 28.0}] $row_step]
set slice_y [list $slice_top [snap_down [expr {$slice_top - 28.0 - $slice_corridor}] $row_step]]
foreach name $slice_banks {
  set bank [lsearch -exact $slice_banks $name]
  place_macro -macro_name $name -orientation R0 \
    -location [list [lindex $column_x [expr {$bank % 4}]] [lindex $slice_y [expr {$bank / 4}]]]
}

puts "macros: [llength $page_banks] page-buffer banks, [llength $slice_banks] slice banks, channels [format %.2f $channel] um"

# Rows stop 0.5 um beside and 0.54 um above and below each bank, which is the halo. Every row piece, also
# in the channels, begins and ends with a tap cell.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 0.54

write_db $::env(LANE_DIR)/2_2_macros.odb
