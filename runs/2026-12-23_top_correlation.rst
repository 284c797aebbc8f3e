Top setup miss on the request arbiter's reset, and the flow against sign-off
============================================================================

The whole sign-off run of the top at 04:53 UTC failed setup at SS on 2 of 30,437 endpoints. The worst one is
the reset of the request arbiter, from ``u_reset.rst_req`` (x = 164 um in the north strip) through its
fan-out into ``u_req_arb.lines_left[51]`` (x = 89 um)::

    setup/func/SS  fail  -0.002409 ns (at least 0), u_reset.rst_req$_DFF_P_/QN to u_req_arb.lines_left[51]$_DFFE_PP_/D;
                         2 of 30437 endpoints miss, by 0.002595 ns in all

The second endpoint was ``tup_ready`` into ``u_out_fifo.count[3]`` at -0.2 ps. The flow's final parasitics
gave the first path +9.0 ps, so the flow saw 11.4 ps more slack than sign-off on it.

The path in both
----------------

We timed the flow's final database with its own parasitics as sign-off times it (one corner a session, the
parasitics read before the constraints), and set each stage beside the sign-off report. The libraries, the
derates and the uncertainty are the same on both sides. Times are in ps at SS.

========================================  ========  ========  ===========================================
stage                                     flow      sign-off  difference
========================================  ========  ========  ===========================================
launch clock at ``rst_req``               429.1     441.0     +11.9, of which ``htree_l1_west`` +9.4 and
                                                              ``htree_l2_1`` +3.0
early capture clock, ``lines_left[51]``   377.7     385.0     +7.3, upper levels of the request tree +7.7
data path                                 611.1     617.5     +6.4, of which the cells on long nets of the
                                                              fan-out +8.5 and those on short nets -2.2
clock reconvergence credit                8.3       8.2       -0.1
library setup time                        29.8      30.1      +0.3
slack                                     +9.0      -2.4      -11.4
========================================  ========  ========  ===========================================

The difference is the parasitics. Sign-off extracts the routed layout again with its own extractor and with
resistances on the cuts, and we compared both SPEF files net by net. The long nets on M6 and M7 carry 4 to 13%
more capacitance in sign-off's file, nearly all of it coupling (``htree_l1_west_out`` 29.7 against 26.5 fF), while
the short low nets carry less, and the whole design 135.2 pF against our 145.2 pF. Timed by the flow's own timer
with sign-off's SPEF, the same database gives -2.65 ps on this path, so extraction accounts for 11.7 ps, and the
two timers differ by 0.2 ps the other way. Our extraction gave the same parasitics with cut resistances set and
with OpenROAD's default coupling reach, context depth and coupling threshold, so its settings cannot bring it to
sign-off's figures.

Across the design we compared every endpoint's slack with sign-off's own per-endpoint figures. At SS, 3,862
endpoints have under 30 ps in sign-off. On those the flow reads up to 15.6 ps more (12.3 ps at the 99th
percentile), and only two endpoints (output FIFO data, 21 and 27 ps in sign-off) exceed 15 ps. Hold at FF is
closer, with a gap of at most 9.8 ps and 3.1 ps at the 99th percentile.

Why the path ran out of slack
-----------------------------

The path held three hold buffers: ``hold33989`` after ``rst_req`` and ``hold34031``, ``hold34461`` before
``lines_left[51]/D``, 83 ps at SS together. No hold check needs them. At FF the hold slack with them was
41.4 ps into ``lines_left[51]/D`` (worst from ``u_ctl.cfg_length[51]``) and 35.1 ps into
``u_req_arb.granted_q[2]/D`` behind ``hold33989``, and sign-off reads even more (46.2 ps).

They came from the hold repair of the first post-route ECO round. We replayed that round on the routed
database. After the tree balance the two ends had 19.5 and 25.0 ps of hold slack, against a margin of 3 ps,
and only two endpoints in the design missed it. The repair inserted 195 buffers, because it also pads ends that
already meet the margin, and it kept only a small setup reserve while doing so. The path came out at
+12.6 ps in the flow. With the padding left out, the same round inserted 2 buffers and the path kept +86.6 ps.

Two other fixes were weighed:

- ``rst_req`` already sits at its loads. Its 419 loads in the arbiter span x = 37 to 283 um with the median at 160
  um, against 164 um for the register, so a placement step for the per-unit resets would not shorten this path.
  The other per-unit resets have 84 to 134 ps of setup slack with sign-off's parasitics, even where the placer
  left the register far from its unit (``rst_out`` 310 um west of its loads' median), so no such step was added.
- In the flow the request arbiter's tree is later than the launching tree (434.7 against 428.0 ps mean at SS),
  which helps this path. The launch moves later only in sign-off, through the slower H-tree branches. A balance
  done on our own parasitics cannot remove that, so the trees were left as they are.

Fix
---

The post-route ECO now repairs hold with a setup margin of 15 ps and aims setup repair at the same margin, in both
rounds. The padding still runs, so the fast corner keeps the hold reserve that it gives, but it stops where a path
would keep less than 15 ps of setup in the flow. On the reset path two padding buffers remain (57 ps at SS), and
the path keeps 34.3 ps in the flow and 22.2 ps in sign-off. The margin covers the gap of every near-critical
endpoint at SS but two, which have over 20 ps in sign-off. The hold margin stays at 3 ps, which covers 99% of the
hold gap.

The ECO's setup repair makes few changes on the extracted top, and it does not raise the port paths to the
margin. The worst of them (``mrsp_data`` into ``u_lane4`` and ``u_lane5``, ``tup_ready`` into the output FIFO)
are set by their budgets rather than by wires, and their gap is small. Sign-off reads the lane inputs 2 to 3 ps
higher than the flow, and ``tup_ready`` to ``count[3]`` 2.9 ps lower.

Results
-------

The top was built again from the ECO (146 s from the first ECO round to the merged GDS) and timed by
``signoff run signoff/tru.toml --only slack`` (6 min 5 s). Times in ps.

==================================================  ======================  ======================
figure                                              before                  after
==================================================  ======================  ======================
sign-off setup at SS, WNS / TNS                     -2.4 / -2.6             +0.5 / 0
sign-off hold at SS / FF                            +20.8 / +1.4            +20.8 / +0.9
``rst_req`` to ``lines_left[51]``, sign-off         -2.4                    +22.2
``rst_req`` to ``lines_left[51]``, flow             +9.0                    +34.3
worst from ``rst_req``, sign-off                    -2.4                    +16.0 (``lines_left[174]``)
hold buffers on that path                           3, 83 ps at SS          2, 57 ps at SS
flow, last ECO round, setup / hold over SS and FF   +0.1 / +3.4             +0.1 / +3.5
flow, final parasitics timed as sign-off, setup SS  -0.1                    +0.2
flow final stage, setup WNS / TNS                   -2.9 / -43.0            -2.9 / -41.7
flow final stage, hold SS / FF                      +21.0 / +5.8            +21.0 / +5.8
flat timing, setup SS / hold FF                     +3.9 / +5.7             +3.8 / +5.4
tap spread, SS / FF                                 7.3 / 5.9               7.2 / 5.9
hold buffers in the top                             4,804, 4.7%             4,803, 4.70%
==================================================  ======================  ======================

The slack group passed all its 36 timing items. Its remaining item fails only because the pending list still
holds the ``tru:slack`` row, which sign-off asks to remove.

Not done here: a whole sign-off run of the new top. The final stage's -2.9 ps is on ``mrsp_data`` into
``u_lane5`` and comes from the order of its session, which reads the constraints before the parasitics, so the
port budgets count from a reference register chosen on arrivals without wires. The same database with the
parasitics read first gives +0.1 ps setup and +3.4 ps hold over SS and FF. The stages before the ECO still
read negative setup on their estimated wires (placement -72.6 ps, global routing -12.0 ps, detailed routing
-7.8 ps), and those stage checks pass only while the ``tru:slack`` row stands. The hold repair of global
routing pads ends without a setup margin too; it put no buffer on the paths above and was left unchanged.
