Layout of the mended lane, and the top's request path and retire region
=======================================================================

The lane's two mends (a page or run ending at row 0xFF_FFFF_FFFF, and a second return in the two cycles
after its line's release; commit 83d7733) change the lane's netlist, so both levels were laid out again. These
runs were made in a working build of the main checkout at the flow's pinned four threads, from 12:57 UTC on
2026-12-25, on a machine whose build folder began empty. The lane's RTL was then changed once more, from an
unpacked to a packed array of released tags, because the page-buffer proofs could not map the unpacked array
(``unmapped memories``); the lane was laid out again from synthesis, and every figure below is of that lane
unless it says otherwise.

Lane
----

The lane's flow closed at +19.3 ps setup and +8.6 ps hold (final stage). Its sign-off run on the working
build (``signoff run signoff/tru_lane.toml -j 4``, started 13:54 UTC) failed ``electrical`` alone among the
layout checks::

   FAIL  electrical   11 of 13 items passed, 1261 s
         fail slew/func/SS: 9 pins over; worst rebuffer7732/A 0.3214 ns (at most 0.32)
         fail slew/shift/SS: 9 pins over; worst rebuffer7732/A 0.3214 ns (at most 0.32)

The nine pins are the loads of ``rebuffer2550`` (INVx1, RVT) in the scan-enable tree. ``scan_en`` is held at 0
in func mode, so repair never saw that tree, and the global-route estimate read these pins at 247 ps where
extraction reads 326 ps. The lane's flow now has a step after the final stage that reads the final SPEF with
``scan_en`` free and gives the driver of every pin over the limit the SLVT flavour of its footprint (commit
4032a0f). It changed ``rebuffer2550`` alone and left no pin over the limit. The lane's timing views at SS, TT
and FF stayed byte for byte the same, since ``scan_en`` is constant in them, so the top did not change.

Top
---

With the new lane, the top of the previous flow (retire region 80 um wide) failed global routing on 120
congested edges at the west end of the north strip, which the region's empty middle had filled to 85%. The
region held 126 um2 of cells in its 1,490 um2, and it pushed the request arbiter to x = 93 um (median) while
the skid buffer it feeds sat at x = 290 um, which is the likely cause of the request-path misses in the last
sign-off run of the top. Four placements were tried side by side, each in a build of its own with the lane
of commit 83d7733, and the last row is the current lane with the chosen setting:

================================  =================  ==============================  =====================
retire region, other region       placement (setup)  global route                    request paths (place)
================================  =================  ==============================  =====================
80 um (before)                    -37.2 ps           120 congested edges             -2.7 / -1.2 ps
20 um                             -174.1 ps          -86.8 ps, no overflow           +2.6 / +25.7 ps
20 um, arbiter 50 um west of it   -59.4 ps           1,180 congested edges           +27.4 / +21.9 ps
20 um, arbiter 120 um west of it  +13.6 ps           4,036 congested edges           +67.5 / +46.8 ps
40 um                             +20.8 ps           -7.9 ps, 24 overflowing tracks  +48.7 / +42.1 ps
40 um, current lane               +17.2 ps           -4.9 ps, 15 overflowing tracks  +48.6 / +30.0 ps
================================  =================  ==============================  =====================

The request paths are the worst setup from ``u_req_skid.free_entries`` north to the arbiter and from
``mreq_ready`` into the skid, at placement.

At 20 um the core control spread along the strip, and its stop count (``tuple_accept_q`` to
``pending_rows``, a three-input add built of full adders) missed by 87 ps. A region that holds the arbiter
(about 5,500 cells, 885 um2) congested its own box. The 40 um region placed the arbiter at x = 127 um
(median), and it is the flow's setting now.

The routed stages now read the SPEF once for each corner. The last sign-off run of the top had failed hold at
FF by 8.2 ps where the flow read +1.2 ps, and the sign-off command's notes say that a SPEF read once with
several corners loaded leaves the fast corner's hold off. With the new lane and the 40 um region, the second
ECO round ended at -4.8 ps (in the build with the lane of commit 83d7733) on return inputs into the lanes, and at
-4.9 ps (with the current lane) on ``tup_data[88]``, whose 113 um output wire the last round's routing took a
longer way (155 ps against 108 ps at SS) although neither of its cells had moved. Flavour swaps no longer
count as pin changes (the three flavours share their pin shapes), which cut the nets routed again in that round
from 1,170 to 102, and the last round's changes now run a third time on its result (commit 43f8d71):

==============================  =================  =================  =================  ================
stage (flow, worst of SS, FF)   7_2_eco            7_3_eco            7_4_eco            final
==============================  =================  =================  =================  ================
setup                           +0.25 ps           -4.85 ps           +0.55 ps           +0.4 ps
hold                            +3.28 ps           +3.53 ps           +3.55 ps           +3.7 ps
nets routed again               1,170              102                8
==============================  =================  =================  =================  ================

Flat timing of the working build passed 204 of 204 figures: func SS setup +4.6 ps inside the top and +8.3 ps
from the ports to the lanes, func FF hold +5.0 ps from the ports to the lanes and +5.5 ps inside the top. The
target check read hold buffers at 6.88% of the top's cell area (limit under 7%; 4.9% in the previous working
build, whose FF hold was read with one SPEF), 4.60% of the lane's and 4.90% of the block's, and SLVT at 13.17%
of the top. The floorplan checks passed, and the new bad input of the off-chain check was caught.

Sign-off of the working build
-----------------------------

The top's sign-off run on the working build (``signoff run signoff/tru.toml -j 4``, started 14:28 UTC, views
of commit e3a22f3) passed rebuilt (the committed views equal the built ones), crossings, electrical and setup
at every corner, and failed two checks::

   FAIL  lvs    fail gds/cells: 1 cells differ between the GDS and the database: tru_lane is not drawn as in its library
   FAIL  slack  fail hold/func/FF: -0.003139 ns (at least 0), mrsp_tag[33] to u_lane4/mrsp_tag[5]; 4 of 30442 endpoints miss, by 0.009161 ns in all

The LVS failure was ours: the top's GDS had been merged before the lane's slew step changed one cell in the
lane, and the working build had not rebuilt it. Rebuilt, the top's GDS passed LVS alone
(``--only lvs``, 7 of 7), and the hand-off manifest was written again (commit 2b8b3f3). Setup at SS was
+1.1 ps at worst, on return data into ``u_lane2``. The request path's three misses of the last sign-off run
are gone: setup passes everywhere, hold fails only at the four ends below, and no pin is over the slew limit.

The hold miss is on the return tags into the lanes. Sign-off clocks ``u_lane4`` at FF through the H-tree at
166.1 ps, where the flow reads 146.0 ps (``htree_l1_east`` 78.5 ps against about 70 ps), so it reads the tag's
hold 9.3 ps worse than the flow (+6.2 ps). The tags have 26.9 ps and more of setup at SS in the flow, so the
last ECO rounds now give each lane return-tag pin under 15 ps of hold a hold buffer of its own, where its
setup keeps over 25 ps.

With the tag hold buffers in (commit e4df950; views of commit cc6fda1), the second ECO round added 28 of
them and the third one 1, the lanes' tag pins read at least +17.9 ps of hold at FF in the flow, and the final
stage +1.8 ps setup and +4.2 ps hold. Flat timing passed 204 of 204 (func FF hold +11.9 ps from the ports to
the lanes, +5.4 ps inside the top; func SS setup +5.4 ps inside the top, +8.7 ps from the ports to the lanes).
A sign-off run of that working build with ``--only slack,electrical`` passed both::

   PASS  electrical   13 of 13 items passed, 622 s
   PASS  slack        36 of 36 items passed, 623 s
   figures: period_ns=0.714 setup_slack_ns=0.001117 hold_slack_ns=0.002678

The crossings check passed with the reset synchronizers' entries for func and shift, and its note says that
shift mode is not searched at all: ``mode shift only shifts scan chains, and was not searched``. So the
sign-off command verifies the reset crossings in func only, and the shift entries are not judged by it. What
stands in for shift is the floorplan check, which wants exactly the six synchronizer stages plain and every
other flop on a chain, so the path from ``rst_n`` and ``presetn`` to the first stage is the same in both
modes.

What was not run or did not pass
--------------------------------

- The step that lets a return-data port drive its lane pin without a buffer acted on 270 ports in the build
  with the lane of commit 83d7733 and took the worst return path from -4.8 ps to meeting; with the current
  lane it acts on none, so the current layout does not exercise it.
- The top's hold-buffer share, 6.88%, is within 0.12 points of its limit.
