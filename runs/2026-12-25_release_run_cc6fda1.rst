Release run of cc6fda1
======================

One ``make release`` on a clean clone of commit cc6fda1, with a build folder that began empty, started 15:19 UTC
on 2026-12-25. It rebuilt both levels to GDS, built the hand-off views from that build, ran the sign-off command
on the lane and the top with ``--record``, and ran the project's own checks and the checks of the views. Two
release runs before it were stopped by hand: that of e3a22f3 (14:28 UTC) because its committed manifest held a
top GDS merged before the lane's slew step, and that of 2b8b3f3 (14:45 UTC) because the working build's top then
failed hold at FF on the return tags (run record "Layout of the mended lane").

Steps
-----

=================  ======  ======================================================================================
step               time    result
=================  ======  ======================================================================================
lane flow          235 s   passed; the slew step made ``rebuffer2550`` SLVT
top flow           692 s   passed
handoff            397 s   passed its abstract and budget checks
views              28 s    the build's manifest equals the committed one in every view
lane sign-off      3616 s  SIGNOFF PASS, 28 checks passed
lane scan          4 s     passed
top sign-off       6218 s  SIGNOFF PASS, 30 checks passed
top scan           10 s    passed
four-state         1 s     passed
flat timing                204 of 204 figures
targets                    passed
floorplans                 lane and top passed
models             107 s   56 of 56 figures
four copies        47 s    passed
=================  ======  ======================================================================================

The lane's verdict::

   figures: bench_tuples_per_kcycle=1000 bench_cycles=8647 synth_cells=39201 die_area_um2=17815 core_area_um2=17446 cell_area_um2=7059.5 wire_length_um=4.1144e+05 power_mw=84.457 period_ns=0.714 setup_slack_ns=0.025203 hold_slack_ns=0.00549 timed_endpoints=38246 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tru_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's verdict, and the run's last line::

   figures: bench_tuples_per_kcycle=1000 bench_cycles=8647 synth_cells=39090 die_area_um2=1.842e+05 core_area_um2=1.842e+05 cell_area_um2=8408.3 wire_length_um=7.2325e+05 power_mw=704.74 period_ns=0.714 setup_slack_ns=0.001117 hold_slack_ns=0.002678 timed_endpoints=62194 exceptions=14
   SIGNOFF PASS tru: 30 passed; not applicable: frozen, antenna, faults, record
   release: 15 passed, 0 failed, 10073 s, commit cc6fda1d13b0c57f4720f7c625e897a14d9bba31

The top's IR drop was 1.49% on VDD and 1.62% on VSS, its clock slew 40.4 ps at TT, and its coverage 99.65% of
lines and 99.52% of branches. The top's mutation check passed with survivors 3 (a constant bit of
``state != HALT``), 102 (the decoder's recount, proved equivalent by ``scripts/prove_decoder_recount.sh``) and
106 (``!head_done[bank]`` stuck at 1 in the staging buffer), all from earlier runs. Its clock audit at SS ran
from 16:51 to about 18:08 UTC.

Flat timing of the release build: func SS setup +5.4 ps inside the top, +8.7 ps from the ports to the lanes,
+47.7 ps from the lanes to the ports; func FF hold +5.4 ps inside the top, +11.9 ps from the ports to the lanes;
insertion at most 486.4 ps at SS and 317.8 ps at FF; skew 48.8 ps at SS and 35.8 ps at FF; tap spread 9.0 ps at
SS and 6.6 ps at FF. The targets read hold buffers at 4.60% of the lane, 6.88% of the top and 4.90% of the
block, and SLVT at 8.55%, 13.13% and 9.12%.

Mutants
-------

The lane's mutation check passed with five survivors:

- 8, the clock of a slice bank's write gate inverted (``tru_icg``), and 19, a constant bit of ``state != HALT``,
  are those of earlier runs (run record "The lane's mutant survivors"), and 98, ``drain`` stuck at 0 in bank 3's
  read enable, is proved harmless there.
- 14, bit 0 of the decoder's queue end stuck at 0, is new with the 41-bit ends. It lets the row at the last
  queued offset of a literal run that starts on an odd row through one cycle late. Commit b2bd0f2 adds streams
  to the last-row case that time such runs, and the mutant fails them (a run took 10 cycles where 9 are due).
- 105, ``reset || start`` stuck at 0 in the page buffer's register of released tags, is new with the
  second-return drop. It is argued, not proved or killed. Without the clear, the two-cycle register of released
  tags keeps a tag across a START or a core reset. A core reset lasts far longer than two cycles, and returns are
  dropped while it lasts, so the register is empty when the reset ends. START is taken only when the core is
  IDLE with no error, and IDLE comes at least 4 cycles after the last release's credit pulse has left the block,
  while a stray return, the only other way a line comes to be released in IDLE, sets TAG and bars START. So no
  reachable state has a release in the two cycles before START, and the mutant behaves as the design does.

A run of the lane's mutation check alone on commit b2bd0f2 (``signoff run signoff/tru_lane.toml --only
mutants``, 882 s, started 16:58 UTC) passed with survivors 8, 19, 98 and 105, so 14 is killed::

   PASS  mutants      2 of 2 items passed, 882 s
           note: survivor 105 (control): rtl/lane/tru_lane_pbuf.sv:115: 'reset || start' stuck at 0, in the logic of u_pbuf.released_valid

Power
-----

The lane drew 84.457 mW (goal 100 mW) and the block 704.74 mW (goal 850 mW), against 193.8 mW and 1,580 mW in
release 1.2 (run record "Power of release 1.2 by cell kind and by unit"). ``scripts/power_breakdown.py`` gave
the lane's table: the register files' clock pins fell from 120.56 mW to 11.727 mW (the page buffer's ports at
1.89% of the edges, the window slice's at 17.31% and 17.82%), and the register files' fixed estimate of
48.000 mW is now 56.8% of the lane. On the top it stopped on the instance name ``hold_tag_u_lane0_mrsp_tag_0_36395``
(and then ``wire8937``), which none of its rules place, so the top's breakdown was not made. The release 1.2
folders that the baseline columns read are not on this machine.

What was not run or did not pass
--------------------------------

- The sign-off command's crossings check does not search shift mode, so the reset synchronizers' entries for
  shift are not judged by it (run record "Layout of the mended lane").
- The DRC deck ran on sampled windows only, as in every run.
- The release checkout's ``runs/signoff.csv`` was copied into the repository after the run.
