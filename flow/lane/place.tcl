# Timing-driven placement, electrical repair and legalization

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_asap7_libs SS $::env(LANE_MACRO_LIBS)
read_db $::env(LANE_DIR)/3_2_scan_stitch.odb
read_sdc constraints/tru_lane_func.sdc
source $platform/setRC.tcl

# The smallest cells crowd the pins, and scan flops and clock gates come only from the scan and RTL steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Every switching port gets a buffer beside its pin.
buffer_ports

# Synthesis leaves one tie cell for all 1,024 write-mask pins of the banks. Each pin gets a tie cell of its own
# beside it, so that no constant net crosses from one bank channel to another.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_} $master -> level]} {
    dict set ties $master [expr {$level eq "HI" ? "H" : "L"}]
  }
}
dict for {master pin} $ties {
  repair_tie_fanout -separation 0.5 $master/$pin
}

# placement
# The placer's routability estimate counted on 95% of the tracks and saw the slice corridor at 0.9 of capacity,
# so it spread nothing there, while the router filled about 80% of M3 to M5 in that corridor and its channel
# before it gave up. These shares are what the router could fill, M2 less for pin access and M5 more, since
# its straps are counted already. They are for placement alone: global routing keeps its own.
set_routing_layers -signal M2-M5
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-M4 0.2
set_global_routing_layer_adjustment M5 0.1
global_placement -timing_driven -routability_driven -density 0.65

# repair
estimate_parasitics -placement
# scan_en reaches every flop and is held constant in the SDC, so only a fan-out limit gives it a buffer tree.
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup

# legalization
detailed_placement
check_placement -verbose

write_db $::env(LANE_DIR)/3_3_place.odb
write_def $::env(LANE_DIR)/3_3_place.def
