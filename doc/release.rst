Bonette-TRU release 1.0
=======================

Version 1.0 of Bonette-TRU is the design, flow and checks of commit 5fea22f. The commit tagged ``v1.0`` adds
to it only this note, the records of the release runs and refreshed figures in the README and the integration
notes. The block is the tuple reconstruction unit in ASAP7 at 1.4 GHz: eight placed copies of the lane
partition ``tru_lane`` under the top ``tru``, with 128 register-file macros, built from the RTL to a merged GDS.

Contents
--------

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
--------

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
----------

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
