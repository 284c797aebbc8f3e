# First global placement, which only gives the scan flops a place for stitching

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_asap7_libs SS $::env(LANE_MACRO_LIBS)
read_db $::env(LANE_DIR)/2_5_scan_swap.odb

global_placement -density 0.65

write_db $::env(LANE_DIR)/3_1_place_initial.odb
