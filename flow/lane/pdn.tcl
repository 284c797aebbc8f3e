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

# The register files have their supply on M4 rails across the whole macro, which the M5 straps cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0.5 0.54 0.5 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LANE_DIR)/2_4_pdn.odb
