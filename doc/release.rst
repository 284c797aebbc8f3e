Bonette-TRU releases
====================

Release 1.3
-----------

Version 1.3 is the design, flow and checks of commit cc6fda1. It changes the RTL, both layouts and the
sign-off configurations:

- Clock gates. Each register-file port is clocked through a ``tru_icg`` gate on its own enable, with
  ``scan_en`` on the gate's test enable (specification, section Clock gating and power). The register groups
  of the plan's second step are not gated, and ``signoff/pending`` says so.
- Power goals in both sign-off configurations: a lane at most 100 mW and the block at most 850 mW on the
  sustained-output workload.
- The top's status counters count byte by byte, proved equal to the plain increments.
- Two lane defects against the interface specification are mended (commit 83d7733). A page or run whose last
  row is 0xFF_FFFF_FFFF resolves its rows, since the page, run and queue ends are 41 bits wide. A second return
  in the two cycles after its line's release is dropped and sets TAG. The testbench cases ``last_row`` and
  ``second_return`` failed before the mends.
- Sign-off verifies the reset synchronizers with entries for func and shift, in place of an ``other`` entry
  whose reason was untrue, and the floorplan check wants exactly the six synchronizer stages off the chains.
  The sign-off command's crossings check does not search shift mode, so it judges these entries in func only.
- Layout. The top's retire decision sits in a 40 um region at the middle of the north strip, its routed stages
  read the parasitics for each corner, its ECO runs three rounds, and the last rounds put a hold buffer before
  each lane return-tag pin with under 15 ps of hold. The lane's flow gives the SLVT flavour to drivers over the
  slew limit with ``scan_en`` free.
- Documents: the interface specification gives the figures a reader needed (``CMD_BUSY``, IDLE and reset
  bounds, the error latencies) and states the lane rate with short runs and the release after an error as the
  design gives them.

Verdicts of version 1.3
~~~~~~~~~~~~~~~~~~~~~~~

One ``make release`` run on a clean checkout of commit cc6fda1, with a build folder that began empty, started
15:19 UTC on 2026-12-25 and ended ``release: 15 passed, 0 failed, 10073 s``.

=========  ==================  ===================================================================
level      verdict             figures
=========  ==================  ===================================================================
tru_lane   SIGNOFF PASS        28 checks passed, power goal met; setup +25.2 ps, hold +5.5 ps,
                               IR drop 0.74%, clock slew 29.9 ps at TT, 84.5 mW, 39,201 cells
tru        SIGNOFF PASS        30 checks passed, power goal met, 8 committed views rebuilt equal;
                               setup +1.1 ps, hold +2.7 ps, IR drop 1.49% VDD and 1.62% VSS from
                               the bump sites, clock slew 40.4 ps at TT, 704.7 mW, 39,090 cells
=========  ==================  ===================================================================

The project's own checks in the same run passed: scan flush of both levels, the four-state check after reset,
flat timing across both levels (204 of 204 figures; setup +5.4 ps at SS, hold +5.4 ps at FF; tap spread 9.0 ps
at SS; insertion at most 486.4 ps; skew 48.8 ps late against late and 107.6 ps early against late at SS), the
target checks (hold buffers 6.88% of the top and 4.90% of the block; SLVT 13.13% of the top and 9.12% of the
block) and the floorplan checks. ``make handoff`` passed its abstract and budget checks, the build's manifest
equalled the committed one in every view, ``make check-models`` compared 56 figures with flat timing, all
within 0.9 ps, and ``make check-four-copies`` passed in R0 and in MX. The record is the run record "Release run
of cc6fda1".

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ===========  ============
level      1.2          1.3          goal
=========  ===========  ===========  ============
tru_lane   193.8 mW     84.5 mW      100 mW
tru        1,580 mW     704.7 mW     850 mW
=========  ===========  ===========  ============

In the lane, the register files' clock pins fell from 120.6 mW to 11.7 mW, at 9.73% of the clock edges on
average (the page buffer's ports at 1.89%, the window slice's at 17.3 to 17.8%). The register files' fixed
estimate of 48.0 mW, 3 mW a macro, does not change with gating and is now most of the lane's power. Every power
figure rests on the register files' typical-only model and is an estimate.

Open items of version 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff/pending`` lists the register groups of the plan's second step, which are not gated.
- The sign-off command's crossings check does not search shift mode, so it judges the reset synchronizers in
  func only; the floorplan check's off-chain rule stands in for shift.
- Thin margins: the return inputs into the lanes (setup at SS), the top's hold buffers at 6.88% of its cell
  area against 7%, and the flat skew early against late at SS, 107.6 ps against 120.
- The power breakdown by cell kind and unit was not redone for the top in the release: the release's
  ``scripts/power_breakdown.py`` stops on instance names that the current flow makes (``hold_tag_*``,
  ``wire*``), which none of its rules place. The script was mended after the release (commit 4e8eca1), and
  its tables of this release's sign-off runs are in the run record "Power of release 1.3 by cell kind and by
  unit".
- The lane's mutant survivor 105 (the clear of the page buffer's released-tag register) is argued, not proved;
  the others are those of earlier releases.
- The request arbiter sits west of the middle of the north strip.
- Every figure through the register files rests on their typical-only model and is an estimate.
- The sign-off command does not cover scan shift, DRC windows that its deck does not sample, or LVS below the
  metal.


Release 1.2
-----------

Version 1.2 is the design, flow and checks of commit 1da4f64. Its RTL, testbench, constraints and lane layout
are those of 1.1, and the lane's final DEF is the same byte for byte. It changes the top's outline and pins, the
way a release is built, and what is committed of the hand-off:

- Copies of the block may be placed in R0 and in MX (memory edge to the north). The die is 1,124 rows high
  (606.96 x 303.48 um), which keeps the rows at 4 more than a multiple of 8, so that the row grid and the M4
  tracks map onto themselves under MX. The west and east pins are all on M4, one on every second track, and the
  bump sites are centred on the die, so that every site lands on a site of the same rail when mirrored. The
  record is the run record "Copies in MX: a die of 1,124 rows and the side pins on M4".
- The top's last ECO round swaps cells on paths with under 15 ps of setup margin to SLVT (114 cells), and
  reverts a swap that leaves less than 5 ps of hold.
- ``make release`` (``make signoff`` is the same command) rebuilds both levels to GDS, builds the hand-off views
  from that build, runs the sign-off command on the lane and the top with ``--record``, runs the project's own
  checks and the checks of the views, and compares the views with the committed manifest. It fails when a step
  fails or leaves no verdict.
- The readable hand-off views are committed in ``views/``: the abstract, the Liberty models at SS, TT and FF, the
  stand-alone SDC of both modes, the lane's budget SDC and the H-tree's tap report, each with a header that
  names its generator. The top's sign-off configuration lists them as rebuilt views, so that its run proves them
  equal to what the signed-off layout gives. The GDS, SPEF and netlists stay built, and ``views/MANIFEST`` gives
  the size and SHA-256 of every view of the release build. A GDS is hashed with the dates of its BGNLIB and
  BGNSTR records set to zero, since its writers stamp them with the time of writing.
- The top's sign-off patience is 9 (180 minutes a step). The longest clock audit measured before was 108
  minutes, and half again is 162.
- ``make check-four-copies`` places two copies in R0 and two in MX and checks each orientation.

Verdicts of version 1.2
~~~~~~~~~~~~~~~~~~~~~~~

One ``make release`` run on a clean checkout of commit 1da4f64, with a build folder that began empty, started
07:45 UTC on 2026-12-24 and ended ``release: 15 passed, 0 failed, 12612 s``.

=========  ==================  ===================================================================
level      verdict             figures
=========  ==================  ===================================================================
tru_lane   SIGNOFF PASS        28 checks passed; setup +21.2 ps, hold +9.4 ps, IR drop 0.74%,
                               193.8 mW, 39,133 cells
tru        SIGNOFF PASS        30 checks passed, 8 of 8 committed views rebuilt equal; setup
                               +3.3 ps, hold +1.5 ps, IR drop 1.70% VDD and 1.60% VSS from the
                               bump sites, clock slew 43.2 ps at TT, 1.58 W, 38,885 cells
=========  ==================  ===================================================================

The top's sign-off run took 7,882 s, of which its clock audit took 7,847 s (131 minutes), within the 180
minutes that patience 9 allows.

The project's own checks in the same run passed: scan flush of both levels, the four-state check after reset,
flat timing across both levels (204 of 204 figures; setup +4.8 ps at SS, hold +5.4 ps at FF; tap spread
10.1 ps at SS; insertion at most 467.0 ps; skew 36.9 ps), the target checks (hold buffers 5.50% of the top and
4.44% of the block; SLVT 19.10% of the top and 11.98% of the block) and the floorplan checks.

Hand-off views of version 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views come from the release build itself. ``make handoff`` passed its abstract and budget checks,
``make check-models`` compared 56 figures of the models with flat timing, all within 0.7 ps, and
``make check-four-copies`` passed in R0 and in MX. The manifest of the build equalled the committed one in 24
of 24 views. The committed manifest had been written from a build of commit 8eade92, whose flow and layouts
1da4f64 does not change, and it is now the release build's own, which differs from it only in the commit that
it names. The integration notes' insertion delays, model figures and SDC header are this build's. CI passed
on a fresh clone of commit 4b59955, which adds only documents to 1da4f64, with an empty home folder: 25 passed,
0 failed, in 3,789 s. The record is the run record "Release 1.2 build".

Open items of version 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing of the sign-off command is open: ``signoff/pending`` is empty.
- Thin margins at the top: setup +3.3 ps and hold +1.5 ps in sign-off. Its clock audit took 131 of its 180
  minutes.
- The top's registers arrive 8.3 ps later than the lanes' at SS (taps report of this build).
- The four-copies check places and times copies. It does not route the accelerator's wires to them.
- Every register and register-file port is clocked in every cycle. The specification plans clock gating for
  the next release (section Clock gating and power).
- Mutant survivors that are argued but neither killed nor proved, listed in the mutant records under ``runs/``.
- The lane's prefetch fix rests on an argument and on simulation at M = 3, not on a proof.
- Every figure through the register files rests on their typical-only model and is an estimate.
- The sign-off command does not cover scan shift, DRC windows that its deck does not sample, or LVS below the
  metal.

Release 1.1
-----------

Version 1.1 is the design, flow and checks of commit d74564f. It differs from version 1.0 only in the top's
layout flow and sign-off configuration; the RTL, testbench, constraints and the lane are unchanged:

- The M9 bump landings are drawn as three bars 2 um high and 2 um apart under each pad, since M9 may be at
  most 2 um wide (rule M9.W.5). Version 1.0 drew each as one solid 21.9 x 12 um rectangle and broke the rule
  107 times.
- South-strip clock relays with more than 64 flops drive leaf buffers. Relay 3 drove 90 flops along the strip,
  and its far flops read 64.5 ps of clock slew at TT in sign-off against 60 ps. The flow's taps stage now reads
  TT as well and fails above 55 ps.
- Global routing cuts M2's reserve for pin access from 0.25 to 0.2 only if the full passes still overflow.
- The top's sign-off configuration sets patience 6, since its clock audit ran past the default 60 minutes.

The record is ``runs/2026-12-23_top_landings_slew.rst``.

Verdicts of version 1.1
~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` run on a clean checkout, started 23:46 UTC on 2026-12-23, gave the verdicts below. The
checkout was of commit c8185da. Before the top's sign-off run began (01:12 UTC), it was moved to d74564f, which
changes only ``patience`` in ``signoff/tru.toml``. No step of the flows reads that file, and the make stages
compare their inputs by content, so the layouts are those of d74564f.

=========  ==================  ===================================================================
level      verdict             figures
=========  ==================  ===================================================================
tru_lane   SIGNOFF PASS        28 checks passed; setup +21.2 ps, hold +9.4 ps, IR drop 0.74%,
                               193.8 mW, 39,133 cells
tru        SIGNOFF PASS        29 checks passed; setup +5.8 ps, hold +1.6 ps, IR drop 1.44% VDD and
                               1.66% VSS from the bump sites, clock slew 40.1 ps, 1.58 W,
                               38,885 cells
=========  ==================  ===================================================================

The whole run took 13,248 s and ended ``signoff: 11 passed, 0 failed``. The top's sign-off run took 8,081 s,
most of it in the clock audit at SS (from 01:40 to about 03:28 UTC), within the 120 minutes that patience 6
allows.

The project's own checks in the same run passed: scan flush of both levels, the four-state check after reset,
flat timing across both levels (204 of 204 figures; setup +9.4 ps at SS, hold +6.0 ps at FF; tap spread 7.4 ps
at SS; insertion at most 461.8 ps; skew 38.5 ps), the target checks (hold buffers 5.62% of the top, 4.46% of the
block; SLVT 16.08% of the top) and the floorplan checks. CI passed on a fresh clone of d74564f with an empty
home folder: 25 passed, 0 failed, in 3,949 s. Flat timing of this build reads insertion at most 461.8 ps at SS,
against 467.9 ps in 1.0.

Hand-off views of version 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release build did not run ``make handoff``. Its views were built afterwards from a clean checkout of commit
8f0992d, which adds to 1.1 only the locked limits' power workload (a key that no flow step reads), with
``make lane-ci top-ci handoff check-models check-four-copies`` at the pinned four threads. The final DEF,
netlist and SPEF of both levels, the lane's timing views and abstract, and the top's tap report are byte for
byte those of the release build. The two GDS files differ only in the dates that the GDS writers put into the
library and structure headers, and equal each other with those dates set to zero. The views are therefore those
of the layouts that the 1.1 sign-off judged. On them ``make handoff`` passed its abstract check (10 of 10) and
budget check, ``make check-models`` compared 56 figures with flat timing, all within 1.0 ps, and
``make check-four-copies`` placed and linked four copies in R0. The integration notes' insertion delays, model
figures and SDC header are this rebuild's. The record is ``runs/2026-12-24_handoff_1_1.rst``.

Open items of version 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing of the sign-off command is open: ``signoff/pending`` is empty.
- Thin margins: the top's hold +1.6 ps in sign-off (+4.8 ps in the flow, +6.0 ps in flat timing at FF), and
  its clock audit, which took about 108 of its 120 minutes.
- The top's registers arrive 8.8 ps later than the lanes' at SS (taps report of this build).
- Mutant survivors that are argued but neither killed nor proved, listed in the mutant records under ``runs/``.
- The lane's prefetch fix rests on an argument and on simulation at M = 3, not on a proof.
- Every figure through the register files rests on their typical-only model and is an estimate.
- The sign-off command does not cover scan shift, DRC windows that its deck does not sample, or LVS below the
  metal.

Release 1.0
-----------

Version 1.0 of Bonette-TRU is the design, flow and checks of commit 5fea22f. Commit ca87701 adds to it only
this note, the records of the release runs and refreshed figures in the README and the integration
notes. The block is the tuple reconstruction unit in ASAP7 at 1.4 GHz: eight placed copies of the lane
partition ``tru_lane`` under the top ``tru``, with 128 register-file macros, built from the RTL to a merged GDS.

Contents
~~~~~~~~

- RTL of both levels with ``ROWS_PER_CYCLE`` = 3, frozen at commit 5d3493e with two later fixes, each from a
  failing test: the top's counts on a stray return (commit f421fd3) and the lane's prefetch next-line flag
  (commit 76c41e7).
- The testbench (12 runs), reference model, protocol models and the proofs run in CI.
- Constraints of both levels by mode, and the flow of both levels from synthesis to the final GDS.
- Hand-off views, built by ``make handoff`` from the committed files and never committed: the merged GDS,
  netlists of both levels and the flat netlist, SPEF at each corner, the abstract of ``tru``, Liberty models at
  SS, TT and FF, stand-alone SDC of both modes, the lane's port budgets, and the H-tree script with its tap
  report. ``doc/integration.rst`` tells the integrator how to place, connect and time the block.

Verdicts
~~~~~~~~

One ``make signoff`` run on a clean checkout of commit 5fea22f, started 19:16 UTC on 2026-12-23, gave:

=========  ==================  ===================================================================
level      verdict             figures
=========  ==================  ===================================================================
tru_lane   SIGNOFF PASS        28 checks passed; setup +21.2 ps, hold +9.4 ps, IR drop 0.74%,
                               193.8 mW, 39,133 cells
tru        SIGNOFF FAIL        27 checks passed, drc and clocks failed; setup +5.6 ps,
                               hold +1.4 ps, IR drop 1.40% VDD and 1.73% VSS, 1.58 W,
                               38,885 cells
=========  ==================  ===================================================================

The project's own checks in the same run passed: scan flush of both levels, the four-state check after reset,
flat timing across both levels (204 of 204 figures, setup +8.7 ps at SS, hold +2.7 ps at FF), the target checks
and the floorplan checks. ``make handoff`` on the same build passed its abstract and budget checks,
``make check-models`` compared 56 figures of the models with flat timing, all within 1 ps, and
``make check-four-copies`` placed and linked four copies in R0, the one orientation that the integration notes
allow. CI passed on a fresh clone of the same commit with an empty home folder in 2,351 s.

Open items
~~~~~~~~~~

- The top's DRC, listed in ``signoff/pending``: rule M9.W.5 (M9 at most 2 um wide) fails 107 times at the M9
  bump landings, each drawn as one 21.9 x 12 um rectangle over its bundle of straps. The fix is to draw each
  landing as 2 um bars with gaps, and to run the grid, routing, IR drop and DRC again.
- The top's clock slew at TT, listed in ``signoff/pending``: 64.5 ps against 60 ps at
  ``u_req_skid.second[45]/CLK``, 42 of 11,438 clock pins over, on the request tree's leaf nets. The flow
  judges clock slew at SS and FF only.
- So the top is not signed off, and version 1.0 is released from this best routed database with both misses
  open.
- Mutant survivors that are argued but neither killed nor proved, listed in the mutant records under ``runs/``.
- The lane's prefetch fix rests on an argument and on simulation at M = 3, not on a proof.
- Thin margins: hold +1.8 ps in the top's flow and +2.7 ps in flat timing at FF, hold buffers at 6.31% of the
  top's cell area against a limit of 7%, and the top's registers 11 ps later than the lanes' at SS.
- Every figure through the register files rests on their typical-only model and is an estimate.
- The sign-off command does not cover scan shift, DRC windows that its deck does not sample, or LVS below the
  metal.
