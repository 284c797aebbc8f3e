# Lane power grid: M1 and M2 rails, M5 straps that are also the supply pins

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/2_3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap offset
# Each strap pair drops a via stack to every M2 rail it crosses, and its M3 and M4 landings close most tracks
# beside it. A pair 0.9 um in front of the pins of banks 2 and 6 and pairs just inside the pin edges of the
# other banks filled the bank corners with end-of-line and spacing faults. The pairs therefore go in the
# middle of the widest space that the banks' pin edges leave on the strap pitch.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [[$block getCoreArea] xMin]
set strap_pitch 5.4
set pair_width [expr {0.12 + 0.072 + 0.12}]
set pitch_dbu [expr {round($strap_pitch * $dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend edges [expr {($edge - $core_left) % $pitch_dbu}]
}
set edges [lsort -integer -unique $edges]
lappend edges [expr {[lindex $edges 0] + $pitch_dbu}]
set widest 0
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  if {$high - $low > $widest} {
    set widest [expr {$high - $low}]
    set middle [expr {($low + $high) / 2}]
  }
}
set strap_offset [expr {(($middle - round($pair_width * $dbu / 2)) % $pitch_dbu) / double($dbu)}]
set strap_offset [expr {0.001 * round($strap_offset / 0.001)}]
puts [format "M5 straps: offset %.3f um, at least %.2f um from every bank pin edge" $strap_offset \
  [expr {($widest / double($dbu) - $pair_width) / 2}]]

# The top reaches the straps from M6, so the lane has no ring and nothing above M5. A 5.4 um pitch leaves most
# of M5 to the signals that have to cross the register files.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# Pairs over the bank columns
# A bank's M4 supply rails are thin (about 5 ohm/um), so its drop grows with the distance from the middle of the
# rails to the nearest strap. With the regular pairs 0.6 to 2.4 um from the middle, the slice banks dropped
# 8.7 mV. Each bank column therefore gets a pair of its own over the middle, 4.2 um from the pin edges.
set strap_width 0.12
set banks {}
set column_middles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend banks $box
  lappend column_middles [expr {([$box xMin] + [$box xMax]) / 2}]
}
set column_middles [lsort -integer -unique $column_middles]
foreach middle $column_middles {
  set offset [expr {double($middle - $core_left) / $dbu - ($pair_width - $strap_width) / 2}]
  add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch \
    -offset [format %.3f $offset] -number_of_straps 1 -snap_to_grid
}

# The register files have their supply on M4 rails across the whole macro, which the M5 straps cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0.5 0.54 0.5 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Column pieces
# The column pairs serve the banks only, so they are cut back to the banks, and the vias and landings that pdngen
# put on the M2 rails outside the banks are removed. Full-height pairs left 46 to 364 router violations in the
# crowded corner at the foot of the upper slice row. Each piece stays joined to the grid through its bank's rails,
# which a regular pair also crosses, and is a supply pin that the top's M6 straps cross at least twice.
set half_pair [expr {round($pair_width * $dbu / 2)}]

proc on_column {x} {
  global column_middles half_pair
  foreach middle $column_middles {
    if {abs($x - $middle) < $half_pair} {
      return 1
    }
  }
  return 0
}

proc over_bank {x y} {
  global banks
  foreach box $banks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set removed 0
  set strips {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set x [$shape xCenter]
      if {![on_column $x]} continue
      set layer [$shape getTechLayer]
      if {![$shape isVia] && [$layer getName] eq "M5"} {
        lappend strips [list $wire $layer [$shape xMin] [$shape xMax]]
        odb::dbSBox_destroy $shape
      } elseif {[$shape isVia] || [$layer getName] in {M3 M4}} {
        if {![over_bank $x [$shape yCenter]]} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  }

  set port [lindex [$net getBTerms] 0]
  set pin_boxes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {![on_column [$box xCenter]]} {
        lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pieces 0
  foreach strip $strips {
    lassign $strip wire layer left right
    foreach box $banks {
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      odb::dbSBox_create $wire $layer $left [$box yMin] $right [$box yMax] STRIPE
      lappend pin_boxes [list $layer $left [$box yMin] $right [$box yMax]]
      incr pieces
    }
  }
  set pin [odb::dbBPin_create $port]
  foreach box $pin_boxes {
    odb::dbBox_create $pin {*}$box
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: $pieces column pieces over the banks, $removed vias and landings outside them removed"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LANE_DIR)/2_4_pdn.odb
