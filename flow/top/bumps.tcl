# Bump sites of the two supplies, as the integration notes place them

# Each rail has a site every 50 um in both directions, and the VSS sites lie
# 25 um east of the VDD sites. The first VDD site is placed so that the pattern
# is centred on the 606.96 x 303.48 um die: 12 columns and 6 rows a rail.
set bump_pitch 50.0
set bump_vss_shift 25.0
set bump_origin {15.98 26.74}
set bump_columns 12
set bump_rows 6

# Every site lands on one square pad, which covers four straps of its bundle.
set bump_pad 12.0

proc bump_sites {net} {
    global bump_pitch bump_vss_shift bump_origin bump_columns bump_rows
    lassign $bump_origin x0 y0
    if {$net eq "VSS"} {
        set x0 [expr {$x0 + $bump_vss_shift}]
    }
    set sites {}
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            lappend sites [list [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
        }
    }
    return $sites
}
