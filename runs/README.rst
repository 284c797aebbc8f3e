Runs
====

One row a run that decided something, newest last. Slack is the worst at SS unless noted, hold the worst at
SS and FF together; the record beside each row gives its cause and fix. Placement and global-route figures use
estimated wires.

The layout pictures are copied from the build. ``make top-picture`` writes tru_place.png and tru_route.png (as
build/top/top_place.png and top_route.png), and ``make lane-picture`` writes tru_lane_place.png and
tru_lane_route.png (as build/lane/lane_place.png and lane_route.png). Lanes and register files are teal, logic
green and flops purple, the supply grid shows M8 and M9 at the top and M5 in the lane, and the clock tree is
yellow, with the lane's leaf nets in green and the top's own trees in purple. The routed views leave out the
signal wires.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 9 10 8 9 6 12 24

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane size sweep, 20:35 UTC
     - lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,417 at M = 3, with macros
     - `Lane size <2026-12-22_lane_size.rst>`_
   * - first lane placement, M = 8
     - lane
     - placement
     - +8.7
     - 0
     - +17.8
     - n/a
     - n/a
     - 7,530 (79.7% of 63 x 240 um, then regrown)
     - `Lane size <2026-12-22_lane_size.rst>`_
   * - lane placement, M = 3, 21:14 UTC
     - lane
     - placement
     - +26.8
     - 0
     - +14.6
     - trial: peak 167%
     - n/a
     - 6,694 (62.9%)
     - `Lane placement <2026-12-22_lane_place.rst>`_
   * - first top placement
     - top
     - placement
     - -663
     - -18,949
     - n/a
     - n/a
     - n/a
     - n/a
     - `Top placement <2026-12-22_top_place.rst>`_
   * - top placement, south strip fenced
     - top
     - placement
     - +55.8
     - 0
     - +3.9
     - n/a
     - n/a
     - n/a
     - `Top placement <2026-12-22_top_place.rst>`_
   * - lane routed, 23:00 UTC
     - lane
     - detailed route, final
     - +13.65 (FF +142.7)
     - 0
     - +11.0
     - 0
     - 54
     - 6,996
     - `Lane clock tree and routing <2026-12-22_lane_clock_route.rst>`_
   * - top global route with the lane views
     - top
     - global route
     - -163.3
     - -95,200
     - +0.8
     - 0
     - n/a
     - 7,899
     - `Top clock tree and routing <2026-12-22_top_clock_route.rst>`_
   * - top routed with the routed lane's views
     - top
     - detailed route
     - -50.0 (FF +114.0)
     - n/a
     - -8.2 (FF)
     - 0
     - 0
     - 8,543
     - `Top clock tree and routing <2026-12-22_top_clock_route.rst>`_
   * - mutants and coverage, 22:50 UTC
     - top (RTL)
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Mutants and coverage <2026-12-22_mutants.rst>`_
   * - CI rehearsal, fresh clone, 23:26 UTC
     - both
     - detailed route, both levels
     - lane +15.3, top -94.5
     - n/a
     - lane +11.0, top -4.1
     - 0
     - lane 38, top 0
     - n/a
     - `CI rehearsal <2026-12-22_ci_rehearsal.rst>`_
   * - lane sign-off, whole, 2026-12-23 00:44 UTC
     - lane
     - sign-off (lane of 22:45 UTC)
     - +21.0 (sign-off)
     - 0
     - +6.1
     - n/a
     - 54 (router), 2 (deck)
     - 6,996
     - `Stray return to an inactive column <2026-12-23_stray_return.rst>`_
   * - lane routed clean, before the freeze, 01:26 UTC
     - lane
     - final, GDS, views
     - +14.5 (FF +145.9)
     - 0
     - +10.7
     - 16
     - 0
     - n/a
     - `Lane routed clean <2026-12-23_lane_route_clean.rst>`_
   * - lane on the frozen RTL, first-step flow, 03:10 UTC
     - lane
     - detailed route (failed)
     - n/a
     - n/a
     - n/a
     - 4 tracks
     - 1,141
     - n/a
     - `Lane routed clean <2026-12-23_lane_route_clean.rst>`_
   * - lane on the frozen RTL, final flow, 04:16 UTC
     - lane
     - final, GDS, views
     - +24.4 (FF +139.8)
     - 0
     - +11.2
     - 0
     - 0
     - 7,002
     - `Lane routed clean <2026-12-23_lane_route_clean.rst>`_
   * - top closed after routing, 03:58 UTC
     - top
     - final, merged GDS
     - +1.3
     - 0
     - +5.6
     - 0
     - 0
     - 8,316
     - `Top closed after routing <2026-12-23_top_close.rst>`_
   * - top with the final lane, 04:26 UTC
     - top
     - final, merged GDS
     - +4.0 (flow), -2.4 (sign-off)
     - -2.6 (sign-off)
     - +0.7 (flow), +1.4 (sign-off)
     - 0
     - 0
     - 8,277
     - `Top closed after routing <2026-12-23_top_close.rst>`_
   * - top, ECO setup margin 15 ps, 04:37 UTC (scratch)
     - top
     - final
     - +4.1 (flow)
     - 0
     - +0.7 (flow)
     - 0
     - 0
     - 8,316
     - no gain; the margin stays at 8 ps
   * - mutant draws after the freeze
     - both (RTL)
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Mutant draws and coverage after the RTL freeze <2026-12-23_mutants.rst>`_
   * - lane sign-off, whole, with ``--record``, 04:20 UTC
     - lane
     - sign-off: SIGNOFF PASS
     - +27.3 (sign-off)
     - 0
     - +10.7
     - 0
     - 0
     - 7,002
     - `Sign-off excerpts <signoff_excerpts.txt>`_
   * - CI rehearsal, fresh clone, 04:59 UTC
     - both
     - final GDS, both levels
     - lane +24.4, top +4.0 (flow)
     - 0
     - lane +11.2, top +0.7
     - 0
     - 0
     - n/a
     - `CI rehearsal on the frozen RTL <2026-12-23_ci_rehearsal.rst>`_
   * - top sign-off, whole, with ``--record``, 04:53 UTC
     - top
     - sign-off: SIGNOFF OPEN (ir, slack)
     - -2.4 (sign-off)
     - -2.6
     - +1.4
     - 0
     - 0
     - 8,277
     - `Sign-off excerpts <signoff_excerpts.txt>`_
   * - stray return on an active column's next tag, 06:55 UTC
     - top (RTL)
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Stray return on an active column <2026-12-23_stray_return_active.rst>`_
   * - top ECO with a 15 ps setup margin, sign-off ``--only slack``
     - top
     - sign-off slack
     - +0.5 (sign-off), +0.1 (flow)
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - n/a
     - `Flow and sign-off timing of the top <2026-12-23_top_correlation.rst>`_
   * - top mutant draws after the request-arbiter fix
     - top (RTL)
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Top mutant survivors after the request-arbiter fix <2026-12-23_mutants_top.rst>`_
   * - proofs of the command handshake survivors
     - top (RTL)
     - proof
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Proofs for the top's open mutant survivors <2026-12-23_mutant_proofs.rst>`_
   * - lane mutant survivors, three draws, 08:45 UTC
     - lane (RTL)
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `The lane's mutant survivors <2026-12-23_mutants_lane.rst>`_
   * - top on the new supply grid with the lane pins in pieces, sign-off ir 1.80% (VSS)
     - top
     - final, merged GDS
     - +0.1 (flow)
     - 0
     - +5.6 (flow)
     - 0
     - 0
     - 8,346
     - `Top supply grid redesigned, and the lane's supply pins declared in pieces <2026-12-23_top_grid.rst>`_
   * - lane prefetch flush case, before and after the RTL fix
     - lane (RTL)
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Stale next-line flag in the lane's prefetch buffer <2026-12-23_prefetch_flush.rst>`_
   * - top outputs against the whole block's mean, scratch build of 478ab78's tree
     - top
     - final, flat timing
     - +2.4 (flow), +3.7 (flat)
     - 0
     - +6.5 (flow)
     - 0
     - 0
     - 8,319
     - `Outputs against the whole block's mean, and the return inputs' buffers <2026-12-23_flat_outputs.rst>`_
   * - CI rehearsal on a fresh clone of 5fea22f, 2,351 s
     - both
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `CI rehearsal on the release tree <2026-12-23_ci_release.rst>`_
   * - release build, ``make signoff`` on a clean checkout of 5fea22f, 19:16 UTC: lane SIGNOFF PASS, top SIGNOFF FAIL (drc, clocks)
     - both
     - sign-off
     - lane +21.2, top +5.6
     - 0
     - lane +9.4, top +1.4
     - 0
     - 0
     - lane 6,996, top 8,394
     - `Release 1.0 <../doc/release.rst>`_
   * - top with the M9 landings as bars and leaf buffers on the large south relays, flow of 84d34be, 22:45 UTC
     - top
     - final; sign-off slack, ir, drc
     - +5.4 (flow), +5.8 (sign-off)
     - 0
     - +4.8 (flow), +1.6 (sign-off)
     - 0
     - 0
     - 8,324
     - `M9 bump landings and clock slew at TT <2026-12-23_top_landings_slew.rst>`_
   * - CI rehearsal on a fresh clone of d74564f, 3,949 s
     - both
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `CI rehearsal on the tree of release 1.1 <2026-12-24_ci_release_1_1.rst>`_
   * - release 1.1 build, ``make signoff`` on a clean checkout, 23:46 UTC: lane and top SIGNOFF PASS
     - both
     - sign-off
     - lane +21.2, top +5.8
     - 0
     - lane +9.4, top +1.6
     - 0
     - 0
     - lane 6,996, top 8,324
     - `Release 1.1 <../doc/release.rst>`_
   * - release 1.1 hand-off rebuild, clean checkout of 8f0992d, 06:41 UTC: layouts equal the release build's
     - both
     - final, hand-off views
     - lane +21.2, top +5.8 (release build's sign-off)
     - 0
     - n/a
     - 0
     - 0
     - lane 6,996, top 8,324
     - `Hand-off views of release 1.1 <2026-12-24_handoff_1_1.rst>`_
   * - top with a die of 1,124 rows and M4 side pins, working build, 07:00 UTC: copies in R0 and MX
     - top
     - final, hand-off views
     - +2.2 (flow), +3.3 (sign-off slack check)
     - 0
     - +4.0 (flow), +1.5 (sign-off slack check)
     - 0
     - 0
     - top 8,319
     - `Copies in MX <2026-12-24_top_mirror_pins.rst>`_
   * - register activity of the workload, monitors beside the bench, 08:00 UTC: rates for the clock-gating plan
     - both
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Register activity <2026-12-24_activity_rates.rst>`_
   * - release 1.2 build, make release on a clean checkout of 1da4f64, 07:45 UTC: SIGNOFF PASS at both levels
     - both
     - sign-off, hand-off views
     - lane +21.2, top +3.3
     - 0
     - lane +9.4, top +1.5
     - 0
     - 0
     - lane 6,996, top 8,319
     - `Release 1.2 build <2026-12-24_release_1_2.rst>`_
   * - power breakdown of the release 1.2 sign-off runs (1da4f64, lane 07:48 UTC, top 09:04 UTC): the baseline
       of the clock gating, a lane 193.8 mW and the block 1,579.7 mW
     - both
     - sign-off (power reports read)
     - lane +21.2, top +3.3
     - 0
     - lane +9.4, top +1.5
     - n/a
     - 0
     - lane 6,996, top 8,319
     - `Power of release 1.2 <2026-12-24_power_baseline_1_2.rst>`_
   * - register-file port gates in both levels, working build, 15:17 UTC: lane power 84.6 mW (partial sign-off),
       top hold buffers 6.91% from the return inputs, one north-strip edge flagged at full capacity
     - both
     - final
     - lane +10.6 (flow), top +0.8 (flow)
     - 0
     - lane +2.0 (sign-off slack check), top +5.3 (flow)
     - 0
     - 0
     - lane 7,045, top 8,424
     - `Register-file port gates in the layout <2026-12-24_gated_layout.rst>`_
   * - release run of the gated design, make release on a clean checkout of 4745688, 17:01 UTC: lane 84.6 mW but
       gatesim out of time, floorplan check fault, top setup -0.8 ps (partial run)
     - both
     - sign-off
     - lane +20.9, top -0.8 (partial sign-off run)
     - 0
     - lane +2.0, top +5.3 (flow)
     - 0
     - 0
     - lane 7,045, top 8,424
     - `Release run of the gated design <2026-12-24_release_gated.rst>`_
   * - power of the gated lane against release 1.2, from the lane's sign-off run of 4745688: 84.6 mW against 193.8,
       each port group as predicted
     - lane
     - sign-off (power report read)
     - +20.9
     - 0
     - +2.0
     - 0
     - 0
     - 7,045
     - `Power of the gated lane <2026-12-24_power_gated_lane.rst>`_
   * - top of the gated build with byte-wise status counters, working build, 21:48 UTC: without a region the
       placer split the retire decision (-130 ps at global route); with it the top closes in the flow, and flat
       timing misses scan_out[12] by 1.6 ps
     - top
     - final
     - +4.4 (flow)
     - 0
     - +1.8 (flow)
     - 0
     - 0
     - 8,303
     - `Top setup of the gated build <2026-12-24_top_slack_1_3.rst>`_
   * - release run of f1c8889, make release on a clean checkout, 2026-12-25 00:01 UTC: lane gatesim failed on its
       stale pending row, the top's placement check stopped on the retire region, flat timing -1.6 ps
     - both
     - sign-off
     - lane +20.9, top +4.4 (flow)
     - 0
     - lane +2.0, top +1.8 (flow)
     - 0
     - 0
     - lane 7,045, top 8,303
     - `Release run of f1c8889 <2026-12-25_release_run_f1c8889.rst>`_
   * - top ECO moves the lanes' port buffers to the lane pins, working build, 01:45 UTC: flat timing 204 of 204
     - top
     - final
     - +4.9 (flow)
     - 0
     - +1.2 (flow)
     - 0
     - 0
     - 8,303
     - `Top setup of the gated build <2026-12-24_top_slack_1_3.rst>`_
   * - mended lane (41-bit page, run and queue ends; second-return drop), working build, 2026-12-25 13:52 UTC;
       its sign-off run failed electrical on the scan-enable tree (321.4 ps against 320), mended by a slew step
     - lane
     - sign-off
     - +19.3 (flow)
     - 0
     - +8.6 (flow)
     - 0
     - 0
     - 7,060
     - `Layout of the mended lane <2026-12-25_lane_defects_layout.rst>`_
   * - top placements with the mended lane: retire region 80 um (120 congested edges), 20 um (-86.8 ps at
       global route), 20 um with an arbiter region (up to 4,036 congested edges), 40 um (chosen)
     - top
     - global route
     - -7.9 (40 um)
     - n/a
     - -11.5 (40 um)
     - 24 tracks
     - n/a
     - n/a
     - `Layout of the mended lane <2026-12-25_lane_defects_layout.rst>`_
   * - top with the 40 um region, corner SPEF and three ECO rounds, working build, 14:07 UTC; its sign-off run
       passed setup, electrical and crossings and failed hold at FF by 3.1 ps on four return tags
     - top
     - sign-off
     - +0.4 (flow), +1.1 (sign-off)
     - 0
     - +3.7 (flow), -3.1 (sign-off, FF)
     - 15 tracks
     - 0
     - 8,406
     - `Layout of the mended lane <2026-12-25_lane_defects_layout.rst>`_
   * - top with hold buffers before the lanes' return-tag pins, working build, 15:07 UTC: flat timing 204 of 204
     - top
     - final
     - +1.8 (flow)
     - 0
     - +4.2 (flow)
     - 15 tracks
     - 0
     - 8,408
     - `Layout of the mended lane <2026-12-25_lane_defects_layout.rst>`_
   * - release run of cc6fda1, make release on a clean checkout, 2026-12-25 15:19 UTC: SIGNOFF PASS at both
       levels with the power goals met (lane 84.5 mW, block 704.7 mW), release 15 passed, 0 failed
     - both
     - sign-off
     - lane +25.2, top +1.1
     - 0
     - lane +5.5, top +2.7
     - 0
     - 0
     - lane 7,059, top 8,408
     - `Release run of cc6fda1 <2026-12-25_release_run_cc6fda1.rst>`_
   * - power breakdown of the release run of cc6fda1 (15:19 UTC): lane 84.457 mW, block 704.739 mW, of which
       the top's own cells 29.083 mW; against release 1.2 the block saves 875.0 mW, all in the lanes
     - both
     - sign-off (power reports read)
     - lane +25.2, top +1.1
     - 0
     - lane +5.5, top +2.7
     - n/a
     - 0
     - lane 7,059, top 8,408
     - `Power of release 1.3 <2026-12-25_power_release_1_3.rst>`_
