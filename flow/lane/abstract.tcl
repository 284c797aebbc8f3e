# Abstract of the floorplanned lane for the top: outline, pins, supply straps and blockages

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/2_4_pdn.odb

file mkdir $::env(LANE_DIR)/abstract
write_abstract_lef -bloat_occupied_layers $::env(LANE_DIR)/abstract/tru_lane.lef
