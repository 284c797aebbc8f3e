# Parasitics of one level's final layout

source flow/common/platform.tcl
read_db $::env(HANDOFF_DB)

# The database carries the kit's via resistances in ohms. In a session without Liberty corners, the
# platform's estimate settings were seen to replace them with figures a thousand times smaller, so
# they are left out here, and a cut layer from M1 to M9 that reads under an ohm stops the run.
set tech [ord::get_db_tech]
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
    set resistance [[$tech findLayer $name] getResistance]
    puts [format "via %s %.2f ohm" $name $resistance]
    if {$resistance < 1.0} {
        error "via layer $name has [format %.4f $resistance] ohm"
    }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
