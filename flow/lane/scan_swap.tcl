# Scan flops in place of the plain ones, with the enable joined and the chain inputs left for stitching

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/2_4_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# DFFHQNxN becomes SDFHxN of the same flavour. Both give QN only, so the data path keeps its polarity and the
# chains invert from one flop to the next. The lane has no synchronizer or reset-synchronizer flops, so every
# flop goes on a chain.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped"

global_connect

write_db $::env(LANE_DIR)/2_5_scan_swap.odb
