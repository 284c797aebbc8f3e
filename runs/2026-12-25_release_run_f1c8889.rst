Release run of f1c8889
======================

One ``make release`` run on a clean checkout of commit f1c8889 (the byte-wise counters, the retire region and
the views of that layout), with a build folder that began empty, started 00:01 UTC on 2026-12-25. It did not
give release 1.3. The lane failed one check on a stale pending row, and the top's placement check gave no
verdict on the retire region. Both causes are mended in later commits, which the next release run takes.

Steps
-----

=============  ==========  ============================================================================
step           result      figures
=============  ==========  ============================================================================
lane-flow      pass        346 s
lane-signoff   FAIL        27 passed; gatesim ran 24 of 24 netlist items and failed on its pending row
lane-scan      pass
top-flow       pass        1,829 s; final setup +4.4 ps, hold +1.8 ps (flow)
handoff        pass        606 s, abstract and budget checks passed
views          pass        the built manifest equals the committed one
top-signoff    see below
top-scan       pass
four-state     pass
flat-timing    FAIL        201 of 204; ``u_lane3`` to ``scan_out[12]`` -1.6 ps at func SS
targets        pass        hold buffers lane 4.44%, top 4.89%, block 4.50%; SLVT 12.73%, 14.29%, 12.92%
floorplans     pass        both levels
models         pass        56 of 56 figures, all within 0.8 ps
four-copies    pass        R0 and MX
=============  ==========  ============================================================================

The lane
--------

Every check of the lane passed but gatesim, and gatesim ran every item of the netlist within patience 2 (7,106 s
for the check beside the rest of the run). It failed on its last item::

   FAIL  gatesim      24 of 25 items passed, 7106 s
           fail pending/*: nothing fails under the pending row tru_lane:gatesim: remove the row

The row had been written for the time-out of the previous release run. It is removed. The lane's other figures
match that run's: setup +20.9 ps, hold +2.0 ps, power 84.557 mW against its 100 mW goal, 39,096 cells. The
mutants check passed with three survivors: an inverted clock at a slice write gate's pin (argued only), a
constant bit in ``state != HALT`` (open, proof undecided) and ``drain`` stuck at 0 in a page-buffer read enable
(proved harmless), as the README lists.

The top
-------

The top's run passed lock, rebuilt (8 of 8 committed views equal to the built ones), size, design, structure,
crossings, equiv, grid, parasitics, corners, macros, lvs, coverage, bench, power and rtl in its first 29
minutes. Its placement check gave no verdict::

   ERROR placement    3 of 4 items passed, 78 s
           error legal: check_placement gave no verdict

``check_placement`` in the open tools stops with ``vector::_M_range_check`` on the inclusive retire region
(run record "Top setup of the gated build: the batch count and the retire region", section Placement check).
The top's final stage now takes the region out of the final database. Two more checks failed where the flow had
read the layout as closed (setup +4.4 ps, hold +1.8 ps)::

   FAIL  electrical   9 of 13 items passed, 1016 s
           fail slew/func/SS: 8 pins over; worst _044888_/B2 0.3343 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 1023 s
           fail setup/func/SS: -0.002264 ns, u_req_skid.free_entries[1]$_DFF_P_/QN to u_req_arb.next_addr[180]
           fail hold/func/FF: -0.007567 ns, mreq_ready to u_req_skid.second[0]; 25 of 30442 endpoints miss

The slow pins are the OAI22 inputs that ``u_req_arb.req_lines[1]`` reaches through a chain of buffers, and both
slack misses lie on the request path between the arbiter and the south strip's skid buffer. The record of the
top gives the sign-off run of the later layout, which misses in the same places. The top's levels check also
needs the lane's run to say PASS, so this run could not sign the top off either way. It was still running when
this was written, and its power figure is not read here.

Flat timing failed on one path, which the last ECO round now mends (same record, section Flat timing).

Not done in this run: a verdict at either level. The next ``make release`` on a clean checkout of the current
commit is the release run of 1.3.
