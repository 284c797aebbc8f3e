Top clock tree and routing
==========================

The H-tree runs from ``clk`` in the middle of the north edge on M6 and M7, with branches of 149.2, 74.6 and
37.3 um, the same length to every tap, and ends on each lane's clock pin. Lanes 3 and 4 meet only at the root.
The top's own registers hang on short trees from the tree's nodes.

================================  ==============  ==============
tap report                        SS              FF
================================  ==============  ==============
pin to root                       16.1 ps         8.0 ps
lane taps                         197 to 204 ps   124 to 129 ps
tap spread                        6.4 ps          4.4 ps
================================  ==============  ==============

These come from the database after the clock tree, before the lane's timing views existed. With the views (lane
insertion 242.2 ps at SS and 182.1 ps at FF) the global-route database gives taps of 223 to 228 ps (spread 5.0 ps),
an insertion of 465.8 ps mean and 531.3 ps last, and a skew of 81.1 ps at SS (84.8 ps at FF), inside the plan's
640 ps and 120 ps. All of these use estimated wires.

Routing without the lane views gave no overflow, no router DRC violation, every net routed, setup -29.8 ps at
SS (+131 ps at FF) and hold +9.5 ps. With the views, global routing still had no overflow, but setup fell to
-163.3 ps (TNS -95.2 ns over 4,348 endpoints):

- The request path's registered free count, from the skid in the south strip to the arbiter in the north strip,
  crosses the lane band in one cycle; it met by 72 ps at placement with ideal clocks.
- 1,376 paths from the ``mrsp_*`` ports into the lanes miss by up to 92 ps, which points at a mismatch between
  the top's 390 ps outside budget plus its port buffers and the lane's 430 ps input budget.
- The 5% derates on about 470 to 500 ps of insertion cost about 50 ps on every port path.

Detailed routing was not started on that database, because timing was far from met. The hold repair added 3,323
buffers, about 3.6% of the top's cell area. The FF hold figure is not settled: the global-route stage reports
+0.8 ps and the tap report -50.8 ps on the same database, both with estimated wires.

Routed with the routed lane's views
-----------------------------------

CI now takes the top through detailed routing every time; the development rule (route only when setup is
nearly met) is kept for runs by hand. The first route with the routed lane's views read -519 ps: hold repair had
put buffers for ``mrsp_*`` nets in the north strip, so each such net crossed the lanes twice. New buffers that
serve only the south strip and the lanes' south pins are now moved back into the strip, and the nets that cross
the lane band are held on M6 and M7 again after every repair step, because repair split them and they lost that
layer assignment.

=====================================  ================  ================
figure                                 global route      detailed route
=====================================  ================  ================
setup at SS                            -163.3 ps         -50.0 ps (1,449 endpoints)
setup at FF                            n/a               +114.0 ps
hold at SS / FF                        +0.8 ps           +29.6 / -8.2 ps
request path, free count to arbiter    -163.3 ps         +5.2 ps
router DRC violations, unrouted nets   n/a               0, 0
tap arrivals at SS (spread)            223 to 228 ps     212.1 to 219.5 ps (7.4 ps)
insertion to the top's flops at SS     n/a               365.7 to 423.9 ps (58.2 ps)
hold buffers                           3,323             8,707, 729.6 um2, 8.5% of the top's cells
=====================================  ================  ================

The worst setup paths are ``mrsp_tag[16]`` into the return check (-50.0 ps) and ``mreq_ready`` into the skid
(-49.0 ps, behind six hold buffers with the skid's clock 69 ps early). The worst hold path at FF runs from the
request arbiter to a lane tap's return register (-8.2 ps). Most hold buffers come from balancing the top's trees
to the lanes at SS only: at FF they run 35 to 65 ps ahead of the lane registers, so port-to-lane paths need
hold buffers. Balancing at FF as well, registering ``mreq_ready`` in the south strip, and a deeper skid with a
two-cycle credit loop are the next steps. Delaying the arbiter's clock by 40 ps was tried and dropped: it nearly
doubled the hold buffers of the clock-tree stage (4,490 against 2,505) and did not help the request path.
