The lane's mutant survivors
===========================

The lane's survivors of the record "Mutant draws and coverage after the RTL freeze" were taken up one by one,
and the lane's mutant check was run again on the three draws: the command's default draw (the one that
record calls seed 1), ``--seed 1`` and ``--seed 2``. The default draw and seed 1 are not the same draw, so
``--seed 1`` brought four survivors of its own (11, 13, 16 and 31), which are handled here as well. Every
draw puts its mutant into all eight lanes.

Most survivors only cost cycles. They lose a step to the next line, drop a prefetch entry, fetch an entry a
cycle or two late, or set a flag a cycle late, and the bench measured nothing tight enough to see it. Two new
checks now measure the lane's own rates. Both run in ``test=review_r2``, after its eight catch-up cases, from
a case of their own (``tests/cases/lane_timing``, written by the model like the others):

* Catch-up at every slot phase. Column c of the first stream starts its 64-bit literal run c rows before the
  first requested row, so holding each column in turn puts the run's line starts on every phase of the
  prefetch buffer. The old catch-up cases held one phase only. The held column's lines come back one a cycle
  in random order, so the lane first waits for lines. The rate is therefore taken once every line requested
  before the release is back and 32 lines have gone, over the next 24 lines. The reader then runs 8 lines
  ahead of the cursor, and the window takes exactly 64 cycles at M = 3 on seeds 1 to 12, with the lag still
  above 224 rows at its end. The bar is 98% of min(M, 7).
* Run periods. Column 0 alone is active and no run holds more rows than it takes cycles, so each run's first
  tuple leaves the port a fixed time after the lane resolves it. Seven streams of 48 runs (repeat runs of 9
  to 13 rows, rows 69 to 79 of 80-row repeat runs, literal runs of 11 rows at 64 and at 8 bits) must take
  exactly 8 + ceil(n / M) cycles a run and 16 + ceil(n / M) for the first run of a page. The first 8 runs
  wait for the memory latency and are not checked. A last stream reads a column of 4,554 lines, so the
  decoder's line numbers pass bit 12.

The specification said that a page header and the first run header cost 15 cycles. The lane takes 16,
counted like the 8 of a run header: PAGE_WAIT, PAGE_CHECK, PAGE_BOUNDS and a PAGE_TEST that waits for the
prefetch buffer to refill after its flush take 8 cycles before the run's own 8 (measured gaps of 20 cycles for
11-row runs against 12). The section "Lane rate with
short runs" now gives 16 and states the run period exactly, which is what the check holds the lane to.

Two survivors only read bank 3 of the page buffer more often than needed: in drain (default draw, 98) and in
every cycle (seed 2, 9). ``scripts/prove_pbuf_read.sh`` proves both equivalent at the page buffer's outputs in
about 10 s each. The miter holds two page buffers with the same inputs. The macros are replaced by a model
with no storage, whose read loads a free word that is the same in both copies for the same bank and cycle, so
any memory contents are covered, and so is the undefined word of a read that meets a write. For that to stand
for one memory, the miter also asserts that both copies drive every write port alike and that two reads of a
macro in one cycle have one address. ``scripts/prove_pbuf_read_fails.sh`` runs the same proof on a bank 3 that
never reads::

    PROVED drain: the page buffer and its mutant give the same outputs
    PROVED always: the page buffer and its mutant give the same outputs
    caught missing read: NOT PROVED missing: Output 3 of miter "miter" was asserted in frame 4. ...

Some lines of the mutant runs::

    13,all,caught,test=review_r2   lane timing column 7: catch-up 2.67 rows a cycle, below 2.94
    19,all,caught,test=review_r2   lane timing column 4: catch-up 2.82 rows a cycle, below 2.94
    15,all,caught,test=review_r2   lane timing stream 3: run 15 of 11 rows took 15 cycles, expected 12
    17,all,caught,test=review_r2   lane timing stream 1: run 46 of 9 rows took 12 cycles, expected 11

Survivors
---------

==========================================================  ==============================================
survivor                                                    outcome
==========================================================  ==============================================
default 13: next-line flag of one entry                     killed, catch-up at every phase (2.67 rows a
                                                            cycle in column 7)
default 17: ``state != HALT`` constant bit                  open, proof undecided (below)
default 19: busy bit 11 while bank 6 chooses                killed, catch-up at every phase (2.82 in
                                                            column 4)
default 98 (control): bank 3 read in drain                  proved, ``scripts/prove_pbuf_read.sh drain``
seed 2, 9: bank 3 read every cycle                          proved, ``scripts/prove_pbuf_read.sh always``
seed 2, 15: ``take[2]`` in ``consume`` at head 14           killed, run periods (15 cycles for 12)
seed 2, 17: ``repeat_run`` in the arrival line flag         killed, run periods of rows 69 to 79 of
                                                            80-row repeat runs and of 9-row runs
seed 2, 22: ``error_run`` cleared outside RUN_CHECK         open, no port shows it (below)
seed 2, 91 (control): ``run_base_row`` on leaving a page    open, proof undecided (below)
seed 1, 11: ``chosen_valid[5]`` in the hold condition       killed, run periods of 9-row runs (13 for 11)
seed 1, 13: ``read_limit[12]`` stuck at 0                   killed, the 4,554-line column hangs
seed 1, 16: ``entry_settled[4]`` in ``entry_step``          killed, catch-up at every phase (2.67 in
                                                            column 4)
seed 1, 31: ``page_end`` computed in every state            open, proof undecided (below)
==========================================================  ==============================================

=================  ==============================  ==============================  ========
Draw               Before (all, control)           After (all, control)            run time
=================  ==============================  ==============================  ========
lane, default      27/30 90.0%, 19/20 95%          29/30 96.7%, 19/20 95%          314 s
lane, seed 1       26/30 86.7%, 20/20 100%         29/30 96.7%, 20/20 100%         368 s
lane, seed 2       26/30 86.7%, 19/20 95%          28/30 93.3%, 19/20 95%          308 s
=================  ==============================  ==============================  ========

The mutant runs took 369 to 389 s before. The twelve bench runs now take 15.8 s (14.8 s in the last
record), of which ``review_r2`` takes 2.5 s.

Open survivors
~~~~~~~~~~~~~~

Seed 2, 22 makes ``error_run`` a one-cycle pulse. The core keeps its own sticky copy of every lane error, so
ERROR still reads RUN, and START is refused until a core reset. The only change at the ports is that the
lane stops draining one cycle after a RUN fault and starts again when the core's ``cfg_drain`` arrives about
five cycles later, which delays a few credit pulses. No specified figure bounds that delay. The lane interface
does say that ``sts_error`` stays set until ``rst_n``, but the bench sees the lane only through the core.

Default 17, seed 2, 91 and seed 1, 31 change the decoder only in states where nothing downstream should
listen: the prefetch buffer keeps fetching in HALT, and ``run_base`` or ``page_end`` take their next value
early while the decoder is between pages. Each flush or START clears the valid bits, but not the offsets and
flags of the entries, so equivalence rests on those stale fields never reaching the cursor. A miter of the
whole lane (17,836 registers, macros modelled as above) and a miter of the decoder, prefetch buffer, cursor
and slice (3,876 registers, configuration held static between starts as the core drives it) were both left
undecided by the sequential prover after 900 s for the HALT mutant. The smaller miter catches a decoder
whose PAGE_BOUNDS never flushes in frame 6. Neither miter is kept, and these three stay open.

One stale field does reach the cursor. An entry's next-line flag is computed from the previous entry's
offset of the cycle before, and the cursor checks that the entry itself was valid then, but not the previous
one. When the previous entry arrives a cycle late (its bank was busy with a retire read), the flag comes from
that entry's offset of 16 slots earlier. A probe on lane 0 counted such steps in 15 of 29 second-line takes
of ``test=workload``, 5 or 6 of 57 to 68 in ``test=review_r4`` and 2 to 4 of about 60 in ``test=resets``
(seeds 1 to 3). In every one the stale flag equalled the flag of the current offsets. Within one run that
holds, because an older slot of the same run is never on a later line, and a row on the first row's own line
fails the word test. After a flush the old offset belongs to another run, so a wrong flag, and a value taken
from the wrong line, has not been ruled out. That is also why the three open mutants, which change only
stale offsets, are not simply equivalent.

Not checked: the gate-level runs of the new checks (``signoff run --only gatesim``) were not run, and the
run-period and phase checks were tried only at M = 3.
