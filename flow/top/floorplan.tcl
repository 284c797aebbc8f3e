# Top floorplan: eight lanes in a row between the north and south strips

source flow/top/views.tcl
read_top_views SS
read_verilog $::env(TOP_NETLIST)
link_design tru

# Lanes by query, west to east in index order
set lane_names [lsort -dictionary [lmap lane [get_cells -filter "ref_name == tru_lane"] { get_full_name $lane }]]
if {[llength $lane_names] != 8} {
    error "expected eight tru_lane instances, found [llength $lane_names]"
}
set lane_master [[ord::get_db] findMaster tru_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Grids
set site_width 0.054
set row_height 0.27
# Lane origins sit on a common multiple of the M3 and M4/M5 track pitches, so the
# lanes' own pin tracks line up with the top's.
set lane_grid 0.144

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Strips, channels and die
set channel_least 4.0
set south_rows 19
set north_least 19.0

# One row more than the strip keeps: the row next to the lane is cut, because
# its rail could take no via up beside the lane's obstructions.
set lane_y [snap_up [expr {($south_rows + 1) * $row_height}] $lane_grid]
set lane_top [expr {$lane_y + $lane_height}]

# The outline is exactly 2:1, so its height is counted in rows and its width in
# pairs of rows (ten sites a row). It is the least that holds the lanes with
# their channels and margins, and the north strip, in a number of rows that is
# 4 more than a multiple of 8. The height is then 24 nm more than a multiple of
# the 48 nm M4 pitch, so that a copy mirrored about the x axis keeps its M4
# pins on M4 tracks.
set least_width [expr {8 * $lane_width + 9 * $channel_least}]
set least_height [expr {$lane_top + $north_least}]
set die_rows [expr {max(int(ceil($least_width / 0.54 - 1e-9)), int(ceil($least_height / $row_height - 1e-9)))}]
set die_rows [expr {$die_rows + (12 - $die_rows % 8) % 8}]
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {2 * $die_height}]

# Width to spare goes evenly to the seven channels and the two side margins;
# height to spare goes to the north strip.
set gap [expr {($die_width - 8 * $lane_width) / 9}]
set lane_pitch [snap_down [expr {$lane_width + $gap}] $lane_grid]
set channel [expr {$lane_pitch - $lane_width}]
if {$channel > 12.0} {
    error "channel of $channel um is over the 12 um limit"
}
set lane_span [expr {7 * $lane_pitch + $lane_width}]
set west_margin [snap_down [expr {($die_width - $lane_span) / 2}] $lane_grid]
set east_margin [expr {$die_width - $west_margin - $lane_span}]
set north_strip [expr {$die_height - $lane_top}]

puts [format "lane %.3f x %.3f um, pitch %.3f, channel %.3f um" $lane_width $lane_height $lane_pitch $channel]
puts [format "die %.3f x %.3f um, margins west %.3f east %.3f, south strip %.3f, north strip %.3f" \
    $die_width $die_height $west_margin $east_margin $lane_y $north_strip]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# The mirror about the x axis maps the M4 tracks onto themselves
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[[ord::get_db_block] findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
if {([ord::microns_to_dbu $die_height] - 2 * $m4_origin) % $m4_step} {
    error "a die height of $die_height um does not map the M4 tracks onto themselves under MX"
}

# Lanes, all R0
set x $west_margin
foreach name $lane_names {
    place_macro -macro_name $name -location [list $x $lane_y] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $lane_pitch}]
}

# Rows only in the strips
# The halo reaches across every channel and margin, so no row is left beside a
# lane; channels carry routing and supply only.
set row_halo_x [expr {max($channel, $east_margin) + $site_width}]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo_x \
    -halo_width_y $row_height

# Floorplan record
set record [open $::env(TOP_BUILD)/floorplan.txt w]
puts $record [format "die_width_um %.3f\ndie_height_um %.3f" $die_width $die_height]
puts $record [format "lane_width_um %.3f\nlane_height_um %.3f\nlane_pitch_um %.3f\nchannel_um %.3f" \
    $lane_width $lane_height $lane_pitch $channel]
puts $record [format "west_margin_um %.3f\neast_margin_um %.3f\nsouth_strip_um %.3f\nnorth_strip_um %.3f" \
    $west_margin $east_margin $lane_y $north_strip]
foreach name $lane_names {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts $record [format "%s %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $record

write_db $::env(TOP_BUILD)/2_floorplan.odb
