Top placement
=============

Placement of ``tru`` with the eight lanes as fixed blocks (abstract view, no timing view yet), 714 ps at SS,
estimated wires and ideal clocks.

The first placement missed by 663 ps (TNS -18,949 ps) with slew violations of up to 871 ps. Three causes
were found in the paths and the layout picture:

- 4,128 return-bus ports were wired only to lane pins, and the stock port buffering skipped them, so every
  top-level port did not meet a buffer in the top.
- The top's logic had spread into the south strip across the lane band, so paths ran the height of the lanes
  with no room for buffers.
- Nets that cross the lane band were estimated on layers that the lanes block.

The fix buffers every port (the stage stops if a port other than ``clk`` still reaches a lane pin), fences the
south strip to the skid buffer, the return check and the south port buffers, and holds the 66 to 84 crossing
nets to M6 and M7.

==================================  ==========  ========
figure                              before      after
==================================  ==========  ========
worst setup slack                   -663 ps     +55.8 ps
TNS                                 -18,949 ps  0
mreq_ready into the skid (R9)       -57 ps      +71.2 ps
skid free count to the arbiter      -3.4 ps     +72.0 ps
worst hold slack                    -           +3.9 ps
==================================  ==========  ========

Paths into and out of the lanes were not timed here, because the lane had no timing view yet.
