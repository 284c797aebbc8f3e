# Picture of the top at its last stage

source flow/common/platform.tcl
read_asap7_lefs [list $::env(LANE_LEF)]
read_def $::env(PICTURE_DEF)

# The supply grid on M6 to M9 is left out: it would hide the lanes and the
# top's own routing.
save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(TOP_BUILD)/top.png
