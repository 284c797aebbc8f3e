# Lane pins, placed by port name on fixed tracks so that the abstract stays the same from the port list on

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports_like {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# One pin a track step along an edge, from the first coordinate on, in the order given. The pins are 0.192 um
# long, so their centres stand 0.096 um inside the die.
proc spread {names edge layer first step} {
  global die_width die_height
  # M4 and M5 tracks both start at 0.012 um with a 0.048 um pitch
  set position [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0.096 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.096}] $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position 0.096] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Horizontal wires can't cross the register files below M5, so the row-ID chain enters under the slice, in the
# upper part of the logic between the two groups of banks. rin and rout take the same heights, top down, three
# M4 tracks apart, because the lanes abut through a plain channel.
set slice_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set slice_bottom [expr {min($slice_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set chain_top [expr {$slice_bottom - 2.0}]
spread [ports_like rin_valid rin_slot* rin_count* rin_row*] west M4 $chain_top -0.144
spread [ports_like rout_valid rout_slot* rout_count* rout_row*] east M4 $chain_top -0.144

# Return data lies under the bank column that stores it: column c holds banks c and c + 4, which store bits
# 64c to 64c + 63 and 64(c + 4) to 64(c + 4) + 63. Valid, tag and credit go to the middle of the edge.
set column_width [expr {$die_width / 4}]
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach bank [list $column [expr {$column + 4}]] {
    for {set bit [expr {64 * $bank}]} {$bit < 64 * $bank + 64} {incr bit} {
      lappend names "mrsp_data\[$bit\]"
    }
  }
  spread $names south M5 [expr {$column * $column_width + 1.2}] 0.096
}
spread [ports_like mrsp_valid mrsp_tag* mrsp_credit] south M5 [expr {$die_width / 2 - 0.48}] 0.096

# North: the clock in the middle, reset, scan inputs and configuration west of it, retire, status and scan
# outputs east of it.
# M5 takes only the widths of its width table (0.024, 0.12 um and up), so the clock pin is 0.024 um wide
# like the others. At 0.048 um it broke the table's rule.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}] [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary
set west_group [ports_like scan_in* scan_en rst_n cfg_start cfg_drain cfg_active cfg_width* cfg_first_row* cfg_length*]
spread $west_group north M5 [expr {$middle - 0.48 - 0.288 * ([llength $west_group] - 1)}] 0.288
spread [ports_like ret_valid ret_slot* ret_data* done_* adm_credit pb_free sts_* scan_out*] north M5 [expr {$middle + 0.48}] 0.288

write_db $::env(LANE_DIR)/2_3_pins.odb
