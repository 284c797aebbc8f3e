Lane size and the sizing parameter
==================================

The first synthesis of ``tru_lane`` (flow synthesis script, effort medium, SS library, lane constraints)
was run at four values of ``ROWS_PER_CYCLE`` on the RTL of 20:35 UTC:

====  ======  =========  ===========
M     cells   registers  area (um2)
====  ======  =========  ===========
2     37,217  8,327      9,261
3     38,234  8,464      9,417
4     41,869  8,969      10,006
8     45,997  9,517      10,549
====  ======  =========  ===========

M = 3 comes nearest the planned 38,000 cells a lane and was set in the package. The count moves less with M
than the plan expected (19% from 8 to 2, not 40%), because the line queue (4,096 flops), the staging buffer
(1,392) and the return and chain registers do not depend on M.

The first placement, at M = 8 in the plan's 63 x 240 um outline, filled 79.7% of the core, so the outline was
recomputed from the synthesized area for 63% and grown to 63.936 x 272.16 um, where the same netlist placed at
62.8% with +8.7 ps of setup slack (ideal clocks). At M = 3 the outline settled at 63.936 x 278.64 um after the
two corridors between the bank rows were widened (see the lane placement record).

Not checked here: timing after the clock tree, and the cell count after the two-line window change (38,864 at
M = 3, same script).
