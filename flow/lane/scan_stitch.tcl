# Four scan chains, stitched by location after the first global placement

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/3_1_place_initial.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Snake through a list of flops in bands of four rows, west to east in one band and east to west in the next.
proc serpentine {flops direction} {
  set band [expr {4 * 270}]
  set keyed {}
  foreach flop $flops {
    set row_band [expr {[lindex $flop 2] / $band}]
    set x [lindex $flop 1]
    if {$row_band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row_band $x $flop]
  }
  set order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
  lmap item [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# The flops are cut into four stripes of equal count, west to east. Each chain runs south through the west half
# of its stripe and back north through the east half, so that both of its ends lie near the scan pins on the
# north edge.
set chains 4
set by_x [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $by_x]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] down] [serpentine [lrange $stripe $half end] up]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port buffer of scan_out takes the last flop in place of the constant that synthesis left on it.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[$port_net getFirstOutput] getInst]
  set buffer_input [$buffer findITerm A]
  set constant [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }
  puts "scan chain $chain: [llength $order] flops"
}

write_db $::env(LANE_DIR)/3_2_scan_stitch.odb
