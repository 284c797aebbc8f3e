# Top supply grid: rails and lower straps in the strips, M6 to M9 over the die

source flow/top/views.tcl
read_asap7_libs SS [lane_libs SS]
read_db $::env(TOP_BUILD)/3_pins.odb
set_wire_values

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid, with the supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and lower straps. Rows exist only in the strips, so the rails stay
# there; the M5 straps are cut back where they meet a lane's own M5.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0

# The offset puts one M6 pair inside the 5 um south strip, which has no other
# way up; the 20 um north strip always holds at least one pair at this pitch.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.44 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 10.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 10.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules (V6 45 nm, V7 and
# V8 wider), so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M5 supply pins are joined from the M6 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells tru_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen -failed_via_report $::env(TOP_BUILD)/grid_failed_vias.rpt

# Connectivity
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins on no net"
}
check_power_grid -net VDD -error_file $::env(TOP_BUILD)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(TOP_BUILD)/grid_VSS.rpt
puts "supply grid connected"

write_db $::env(TOP_BUILD)/4_grid.odb
