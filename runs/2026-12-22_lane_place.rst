Lane placement at M = 3
=======================

Placement of ``tru_lane`` at 714 ps, SS, estimated wires and ideal clocks, 4 threads.

The worst paths run from the slice banks' read data and from ``u_decoder.line_mask`` into the prefetch
entries' registered flags, with 13 to 18 stages each. Those start at a macro whose only Liberty view is
typical and is derated by 10%, so the figures are estimates.

A trial global route showed its crowding in the upper slice row: horizontal wires cannot cross the banks
below M5, and the read data of all eight banks meet in the prefetch buffer and the retire select next to the
north pins. With a 6.48 um corridor between the two bank rows and a 10.8 um band above them the trial route had
about 2,900 crowded gcells; with a 10.8 um corridor and a 21.6 um band, about 110. Half-density blockages in
the bank channels were tried and removed (-310 ps and more crowding).

==========================  ===========  =========
figure                      first (M=8)  M = 3
==========================  ===========  =========
outline (um)                63 x 240     63.936 x 278.64
utilization                 79.7%        62.9%
worst setup slack           -            +26.8 ps
TNS                         -            0
worst hold slack            -            +14.6 ps
SLVT share of cells         -            10.5%
==========================  ===========  =========

The early sign-off run on this placement (``--early``, both modes) gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing.
