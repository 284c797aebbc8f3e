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

# Columns: four banks a row, with their pins (left edge, M4) facing a channel. The prefetch and retire logic
# that mixes the read data of all four columns gathers in the middle, so banks 1 and 2 both face the middle
# channel (bank 1 mirrored, MY) and banks 0 and 1 stand back to back. The channel of bank 0 is at the west
# edge, that of bank 3 between banks 2 and 3, and bank 3 is flush with the east edge of the core.
# With all banks R0 and equal channels, the logic in the middle reached bank 1 round its corners: global
# routing overflowed there, and with a wider middle channel detailed routing still left 1,906 violations at
# those corners.
set macro_width 8.36
set site_width 0.054
set side_channel 6.0
set back_gap 1.0
set free_width [expr {$core_right - $core_left - 4 * $macro_width}]
set middle_channel [expr {$free_width - 2 * $side_channel - $back_gap}]
set channels [list $side_channel $back_gap $middle_channel $side_channel]
set orientations {R0 MY R0 R0}
set column_x {}
set x $core_left
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$x + [lindex $channels $column]}]
  lappend column_x [snap_down [expr {$x - $core_left}] $site_width]
  set x [expr {$x + $macro_width}]
}
set column_x [lmap x $column_x {expr {$x + $core_left}}]

# The banks' M4 pins are 0.024 um long, and the supply rails of the macro begin 0.024 um (128x64) or 0.072 um
# (64x64) behind them. A V4 via from an M5 track lands 0.023 um to each side, so each pin edge is moved to an
# M5 track phase that keeps the landing inside the pin on the macro side. Banks 0 and 2 stood 6 nm inside a
# track, their landings ended 19 nm short of the rails, and every via onto a pin beside a rail broke the
# corner, end-of-line and wide-metal spacing rules (as raddr_in[1] of each page bank did).
set tech [ord::get_db_tech]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_step [expr {[lindex $m5_tracks 1] - $track_origin}]
set landing 23
set pin_length 24
set site [expr {round($site_width * $dbu)}]

proc pin_access_ok {edge_x orientation} {
  global track_origin track_step landing pin_length
  set phase [expr {($edge_x - $track_origin) % $track_step}]
  if {$orientation eq "MY"} {
    set phase [expr {($track_step - $phase) % $track_step}]
  }
  expr {$phase >= $landing - $pin_length && $phase < $landing || $phase - $track_step >= $landing - $pin_length}
}

set macro_dbu [expr {round($macro_width * $dbu)}]
set column_x [lmap x $column_x orientation $orientations {
  set x [expr {round($x * $dbu)}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
    set candidate [expr {$x + $shift * $site}]
    set edge [expr {$orientation eq "MY" ? $candidate + $macro_dbu : $candidate}]
    if {$candidate + $macro_dbu <= [$core xMax] && [pin_access_ok $edge $orientation]} break
  }
  expr {double($candidate) / $dbu}
}]

# Macro rows start on a 2.16 um step, where placement rows and the M4 pin tracks of the macros agree.
set row_step 2.16

# Horizontal wires can cross the banks only between their rows (M2 and M4 are blocked over them), so each group
# of two bank rows leaves a corridor between its rows. The slice needs more room than the page buffer, because
# the read data of all eight banks meet in the prefetch buffer and in the retire select next to the north pins.
# Trial routes at placement found about 2,900 crowded gcells round the slice with a 6.48 um corridor and a
# 10.8 um band above it, and about 110 with a 10.8 um corridor and a 21.6 um band.
# The rest sat at the foot of the upper slice row, where the prefetch logic in one channel takes read data
# from the banks on both sides and its wires have to go round the bank below the row. A 16.2 um corridor
# took the short gcell edges there from 332 to 48 and the peak demand from 167% to 144%, at the same slack.
set page_corridor 6.48
set slice_corridor 16.2
set north_band 21.6

# page buffer at the south, banks 0 to 3 in the lower row, above a band for the return registers
set page_banks [banks_of fakeregfile_128x64]
set page_bottom 8.64
set page_y [list $page_bottom [expr {ceil(($page_bottom + 33.6 + $page_corridor) / $row_step) * $row_step}]]
foreach name $page_banks {
  set bank [lsearch -exact $page_banks $name]
  place_macro -macro_name $name -orientation [lindex $orientations [expr {$bank % 4}]] \
    -location [list [lindex $column_x [expr {$bank % 4}]] [lindex $page_y [expr {$bank / 4}]]]
}

# window slice at the north, banks 0 to 3 in the upper row, below the band for the north port registers
set slice_banks [banks_of fakeregfile_64x64]
set slice_top [snap_down [expr {$core_top - $north_band - 28.0}] $row_step]
set slice_y [list $slice_top [snap_down [expr {$slice_top - 28.0 - $slice_corridor}] $row_step]]
foreach name $slice_banks {
  set bank [lsearch -exact $slice_banks $name]
  place_macro -macro_name $name -orientation [lindex $orientations [expr {$bank % 4}]] \
    -location [list [lindex $column_x [expr {$bank % 4}]] [lindex $slice_y [expr {$bank / 4}]]]
}

puts "macros: [llength $page_banks] page-buffer banks, [llength $slice_banks] slice banks, channels [lmap width $channels {format %.2f $width}] um"

# Rows stop 0.5 um beside and 1.08 um above and below each bank, which is the halo. Every row piece, also
# in the channels, begins and ends with a tap cell.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 1.08

# Where a channel of the slice opens into a corridor or band, the wires of the channel turn into the rows
# of horizontal tracks and detailed routing ran out of tracks. Soft blockages keep the placer out of the
# lowest and highest 5 um of each slice channel. Repair and legalization may still put cells there.
# With them the router left 451 violations in place of 1,007.
set mouth 5.0
set slice_rows {}
foreach name $slice_banks {
  set box [[$block findInst $name] getBBox]
  dict lappend slice_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
dict for {bottom banks} $slice_rows {
  set top [lindex $banks 0 2]
  set edges [list [$core xMin]]
  foreach bank [lsort -integer -index 0 $banks] {
    lappend edges [lindex $bank 0] [lindex $bank 1]
  }
  lappend edges [$core xMax]
  foreach {left right} $edges {
    if {$right - $left < 2 * $dbu} continue
    foreach {low high} [list [expr {$bottom - $dbu}] [expr {$bottom + round($mouth * $dbu)}] \
                             [expr {$top - round($mouth * $dbu)}] [expr {$top + $dbu}]] {
      set blockage [odb::dbBlockage_create $block [expr {$left + $dbu}] $low [expr {$right - $dbu}] $high]
      $blockage setSoft
    }
  }
}

# Keep-outs at the read-data pins of the slice banks
# The 64 rdata pins of a slice bank lie in the lowest 6.1 um of its pin edge, and most of their loads stand in
# the corridor below. Each read-data wire leaves its pin on M4 and turns down round the bank's corner, so
# cells beside the pins and just under the corner took the M2 and M3 tracks that these turns need, and the
# router left most of its violations there. Hard blockages keep those places free, also in legalization.
# They cover only free sites, because the check after legalization fails on a tap under a hard blockage.
set fixed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend fixed [$inst getBBox]
  }
}

proc keep_out {x0 y0 x1 y1} {
  global block fixed
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set left [expr {max($x0, [$box xMin])}]
    set right [expr {min($x1, [$box xMax])}]
    set taken {}
    foreach cell $fixed {
      if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < $right && [$cell xMax] > $left} {
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
    }
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start end
      if {$start > $left} {
        odb::dbBlockage_create $block $left [$box yMin] $start [$box yMax]
        incr count
      }
      set left [expr {max($left, $end)}]
    }
    if {$right > $left} {
      odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
      incr count
    }
  }
  return $count
}

set keepout_width 2.5
set keepout_under 2.0
set keepout_depth 2.16
set read_top 0
foreach mterm [[[$block findInst [lindex $slice_banks 0]] getMaster] getMTerms] {
  if {[string match rdata_out* [$mterm getName]]} {
    set read_top [expr {max($read_top, [[$mterm getBBox] yMax])}]
  }
}
set read_band [expr {$read_top + round(1.08 * $dbu)}]
set pieces 0
foreach name $slice_banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set pin_x [$box xMax]
    set side 1
  } else {
    set pin_x [$box xMin]
    set side -1
  }
  set outer [expr {$pin_x + $side * round($keepout_width * $dbu)}]
  set inner [expr {$pin_x - $side * round($keepout_under * $dbu)}]
  set low [expr {[$box yMin] - round($keepout_depth * $dbu)}]
  incr pieces [keep_out [expr {min($pin_x, $outer)}] $low [expr {max($pin_x, $outer)}] [expr {[$box yMin] + $read_band}]]
  incr pieces [keep_out [expr {min($inner, $pin_x)}] $low [expr {max($inner, $pin_x)}] [$box yMin]]
}
puts "read-data keep-outs: $pieces row pieces"

write_db $::env(LANE_DIR)/2_2_macros.odb
