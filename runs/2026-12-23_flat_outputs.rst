Outputs against the whole block's mean, and the return inputs' buffers
======================================================================

The CI run of commit 72f894b failed flat timing on three rows, all one path at SS in the functional mode::

    FAIL  func SS    setup inside_top                       -10.9 ps  at least 0 ps

It runs from ``u_out_fifo.tup_data[277]`` through a BUFx2 that drives 23 fF to the port ``tup_data[277]``. The
flow's final timing gave the same path +42.8 ps, on the same netlist and parasitics.

Cause
-----

The port budgets count from the register nearest the mean clock arrival, which the sign-off command's SDC
procedure picks in the session. The top's flow times the lanes as models, so the procedure sees the top's own
9,595 registers and took ``u_out_fifo.tup_data[235]``, a register of the same tree as the launching one.
Flat timing sees the 69,536 lane registers as well and took a lane register, which shares only the H-tree's
trunk with the top's trees. Set beside each other (SS, ps):

=========================================  ===============  ===============
                                           flow             flat timing
=========================================  ===============  ===============
reference register                         top, same tree   ``u_lane0``
early arrival of the reference             388.3            375.5
clock reconvergence credit                 49.4             8.6
required time at the port                  845.7            792.1
slack                                      +42.8            -10.9
=========================================  ===============  ===============

The flat figure is the one that the specification means, since the budgets count from the mean of every
register of the block. At SS the top's registers came out 16.1 ps later than the lanes' in this build of the
new grid (``taps_SS.rpt``), which the old grid's build had held to 6.1 ps, and the flow had nothing to show it.

Fix
---

The top's first ECO round and its final stage read a second copy of the SDC over the first. It adds to every
output budget of the core clock a constraint from the clk pin of the lane nearest the whole block's mean
(``u_lane0/clk``), with the budget moved by the mean's distance from that pin at SS, scaled by the pin's early
to late ratio (183.9 ps). On the routed database of the failing build this read tup_data[277] at -10.5 ps and
tup_data[153] at +1.5 ps, against -10.9 and +1.1 ps in flat timing. Inputs keep the SDC's reference, which is
the stricter one for them at SS, and the final stage fails if the outputs miss against the whole block.

Repairing the outputs in the first round moved the worst paths to the return inputs into the lanes, which sat
at 0 ps in every variant: 390 ps outside the block, a BUFx4 of RVT at 40.4 ps and 2.5 ps of wire, against the
40 ps that the lane's budget leaves. Setup repair does not change a cell's threshold, so each round now swaps
the buffers between a return input and a lane pin to SLVT in place (3,907 cells), which gains 12 ps on them.

Two attempts were dropped. Measuring the delay chains ahead of the top's tree roots, in place of the table,
overshot by up to 56 ps, because the last cell of a chain drives the root's large input. Putting back the best
measured chain at every stage brought the top's registers to +5 ps at SS and -7 ps at FF against the lanes', but
changed the placement enough that global routing left one edge of M2 over capacity, and the earlier top mean
at FF added hold buffers on the return inputs. Repairing against the whole block in the last ECO round as well
rerouted tup_data[64] the long way (131 ps of wire at SS against 84 ps), so the last round keeps the SDC alone.

=========================================  =================  ==================
figure (scratch build of 72f894b's tree)   before             after
=========================================  =================  ==================
flow, final setup / hold                   +0.1 / +5.6 ps     +2.4 / +6.5 ps
flow, outputs against the whole block      -10.5 ps           +2.4 ps
flat timing, func SS setup                 -10.9 ps           +3.7 ps
flat timing, ports to lanes at SS          +11.9 ps           +15.7 ps
flat timing, hold at FF                    +3.7 ps            +6.5 ps
flat timing                                201 of 204 pass    204 of 204 pass
top registers against the lanes', SS / FF  +16.1 / +1.6 ps    +16.3 / +1.7 ps
hold buffers, share of the top             5.0%               5.0%
=========================================  =================  ==================

Not changed: the top's trees still sit 16 ps later than the lanes at SS, because a chain cell speeds up more
from SS to FF than the lanes' trees do, and the balance splits the difference. Sign-off was not run on this
scratch build. The whole ``make signoff`` run on the committed tree gives the sign-off figures.
