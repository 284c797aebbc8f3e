Release run of the gated design
===============================

``make release`` ran once on a clean checkout of commit 4745688, the first commit with the register-file port
gates and their hand-off views, with a build folder that began empty, from 17:01 UTC on 2026-12-24. A CI
rehearsal and the checks of a working build ran beside it, so the machine carried a load of 15 to 20 on its
15 cores for most of the run. The run did not give release 1.3.

Steps
-----

==============  =========  ========  ===========================================================
step            verdict    time (s)  what it gave
==============  =========  ========  ===========================================================
lane-flow       pass            310  the gated lane to GDS and its views
top-flow        pass          1,458  final setup +0.8 ps and hold +5.3 ps in the flow
handoff         pass            728  every view, abstract and budget checks passed
views           pass             43  manifest comparison, 24 of 24 views equal to ``views/``
lane-signoff    fail          6,805  SIGNOFF FAIL, 27 checks passed, gatesim failed
lane-scan       pass              6  4 chains, 0 wrong bits
top-scan        pass             16  36 chains, 0 wrong bits
four-state      pass              1  no control output unknown after reset
flat-timing     pass            292  setup +0.8 ps at SS, hold +5.3 ps at FF, insertion 467.3 ps
targets         pass             30  hold buffers 6.91% of the top, 4.76% of the block
lane-floorplan  fail              4  the scan-chain walk stopped at a ``CKINVDCx20``
top-floorplan   pass              2
models          pass            149  56 of 56 figures within 2 ps or 2%
four-copies     pass             78  R0 and MX
top-signoff     running              slack failed (-0.8 ps), 21 checks passed by 20:15 UTC, not ended
==============  =========  ========  ===========================================================

The lane
--------

The lane's sign-off run met both of its goals, the power among them::

   PASS  goals        2 of 2 items passed, 0 s
   goals pass power_mw 84.557 (at most 100)
   FAIL  gatesim      22 of 24 items passed, 6792 s
     fail final/test=errors: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
     fail final/test=registers: fails from ones: not run, since test=errors.seed1 had timed out

The netlist runs of ``test=errors`` were still printing their streams when the 20 minutes ran out (the seed-1
log ends at stream 60). The whole gatesim check took 6,792 s against 4,500 s in release 1.2. Part of that is
the load, and part is the gated clocks: run by hand beside the release run, on the same load, the gated
lane's final netlist took 1,183 s for ``test=errors`` (seed 1, BENCH PASS) and release 1.2's took 1,017 s, 16%
less. The lane's sign-off configuration now sets patience 2, so a step may take 40 minutes, and the item stays
open until a whole run has shown it. The other figures of the lane: setup +20.9 ps, hold
+2.0 ps, IR drop 0.81%, clock slew 30.1 ps at TT, 39,096 cells, mutants 93.3% (28 of 30) and 95% of control
(19 of 20), coverage 99.40% of lines.

One mutant survives that release 1.2 did not have: the clock of one slice bank's write gate inverted in
``tru_icg``. With zero delays the write then lands half a cycle later with the same inputs, which the testbench
cannot see. It stays argued, not killed.

The floorplan check and the top
-------------------------------

The floorplan check's scan-chain walk took ``BUF``, ``INV`` and ``HB`` cells as the only cells a chain may pass,
and the lane's repair had put a ``CKINVDCx20`` on chain 0, so the walk reported 2,148 flops off their chains.
The check now passes the kit's clock inverters too (commit af38ba8), and reads 11 of 11 on this build. The
scan flush had met the same cell and passed once its own walk knew it.

The top's layout is the one that a partial sign-off run had judged on the working build (``--only
slack,clocks,power``), which read one miss::

   fail setup/func/SS: -0.000779 ns (at least 0), u_ctl.sent_valid_q$_DFF_P_/QN to u_ctl.batches[31]$_DFF_P_/D;
        1 of 30437 endpoints miss, by 0.000779 ns in all

The path is the 32-bit increment of the batch count, 18 cells deep with every cell already SLVT, where the
top's flow reads +0.8 ps. ``signoff/pending`` lists it. A trial on the working build gave the last three
registers of that count a clock of their own through one buffer, which raised the flow's setup to +4.1 ps,
but the reroute around the new buffers left the lanes' scan outputs at -1.3 ps in flat timing, so it was not
kept. The same partial run passed power (the block's goal of 850 mW is judged only in a whole run).

The top's whole sign-off run, started 19:00 UTC at a lower priority, had by 20:15 UTC passed 21 checks (lock,
rebuilt with 8 of 8 committed views equal, placement, size, design, structure, crossings, equiv, parasitics,
electrical, corners, bench, lvs, grid, rtl, macros, power, coverage, gatesim, ir and routing) and failed slack
with the same miss::

   fail setup/func/SS: -0.000779 ns (at least 0), u_ctl.sent_valid_q$_DFF_P_/QN to u_ctl.batches[31]$_DFF_P_/D;
        1 of 30437 endpoints miss, by 0.000779 ns in all

Its power check counts each lane with the 84.56 mW of the lane's run, and the top's own cells draw 29.24 mW in
its instance report, so the block comes to about 8 x 84.56 + 29.24 = 705.7 mW against the goal of 850 mW. The
goals check judges that figure only at the end of the run. Its mutants, drc, clocks, sdc, constrained,
exceptions and goals checks had not ended when this record was written, so its verdict is not known here.
