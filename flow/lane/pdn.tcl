# Lane power grid: M1 and M2 rails, M5 straps that are also the supply pins

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_db $::env(LANE_DIR)/2_3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top reaches the straps from M6, so the lane has no ring and nothing above M5. A 5.4 um pitch leaves most
# of M5 to the signals that have to cross the register files.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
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
