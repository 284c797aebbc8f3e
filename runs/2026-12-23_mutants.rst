Mutant draws and coverage after the RTL freeze
==============================================

We drew the mutants again at both levels with seeds 1 and 2, before and after the new tests. The top's
seed-2 draw had fallen below its bar::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Several survivors sat in one lane's copy of a unit while the tests exercised that feature in one column
only. The testbench now tests each lane on its own:

* ``test=errors`` puts each of the twelve decode faults into every column in turn (96 streams instead of
  12). This catches the lane tap of column 4 whose error register never leaves reset (top, seed 2,
  survivor 14).
* ``test=handshakes`` now starts from all-zero registers. A staging entry that was never used then
  writes its zero contents over slots 0 to 7 when the write enable ignores the entry's valid bit (lane,
  seed 1, survivor 109). ``test=review_r5`` stays on the default start, which catches mutant 102 of the
  same draw.
* ``test=review_r2`` holds each column in turn, not only column 3, and asks for 95% of min(M, 7) rows a
  cycle instead of 90%.
* ``test=review_r1`` adds three streams of short literal runs at 8, 16 and 32 bits that must keep 950
  tuples per 1000 cycles.

The last two catch the next-line and line-number faults when they hit every prefetch entry (2.67 to 2.76
rows a cycle against 3.00 or more, and 827 tuples per 1000 cycles). The drawn mutants hit one entry of
sixteen, lose a step only when that entry opens the next line, and still survive.

The recount survivor of seed 1 is now proved equivalent. ``scripts/prove_decoder_recount.sh`` builds a
miter of the page buffer (macros cut, so line data is free), the decoder and the decoder with the mutant,
from all-zero registers with every other input free, and runs the sequential prover of the open tools
(signal correspondence, induction and PDR). ``scripts/prove_decoder_recount_fails.sh`` runs the same proof
on a decoder whose PAGE_TEST never recounts::

    PROVED survivor: the decoder and its mutant give the same outputs
    caught missing recount: NOT PROVED missing: Networks are NOT EQUIVALENT. ... asserted in frame 11.

The same miter widened to the prefetch buffer and the cursor left the page_end and page_first survivors
undecided after 14 and 11 minutes, so they stay open.

On the command's seed the new errors test also brought out a stray return for an inactive column that
landed on the tag its idle lane reads next. The lane decoded it as a page, set PAGE, and released it,
which the request arbiter's assertion reported as a release without a request. The lane now drains while
inactive, the assertion covers active columns only, and the stray return takes that tag on every seed.

=================  ==============================  ==============================
Draw               Before (all, control)           After (all, control)
=================  ==============================  ==============================
top, seed 1        29/30 96.7%, 18/20 90%          29/30 96.7%, 18/20 90%
top, seed 2        25/30 83.3%, 16/20 80%          26/30 86.7%, 16/20 80%
lane, seed 1       27/30 90.0%, 18/20 90%          27/30 90.0%, 19/20 95%
lane, seed 2       26/30 86.7%, 19/20 95%          26/30 86.7%, 19/20 95%
=================  ==============================  ==============================

Coverage over the twelve runs is 99.65% of lines and 99.51% of branches at the top, and 99.40% and
99.41% for the lane. The points left are the decoder's branch for a row below the page in RUN_ACTIVE and
the empty default of the column-register write case. The twelve runs now take 14.8 s (7.4 s before), of
which 6.7 s is the errors test.

Open survivors
~~~~~~~~~~~~~~

====================================================  ======================================================
survivor                                              reason it stays open
====================================================  ======================================================
decoder ``state != HALT`` constant bit (top 3,        The prefetch buffer goes on reading the slice while
lane 17)                                              the decoder is halted. No output uses those reads.
                                                      The command's own proof replaced it in an earlier
                                                      draw and did not finish in this one.
staging ``!head_done[bank]`` stuck at 1 (top 108)     Rewrites written banks with the same row, and writes
                                                      a short batch's padding into at most 7 slots past it.
                                                      Admission reserves at most 501 of 512 slots, so those
                                                      slots hold no live row, and the next batch writes
                                                      them before any read. Not provable on the lane alone.
prefetch line number at 8 to 32 bits (top 1)          One entry of sixteen. A value test with rows one to
                                                      two lines apart at these widths might catch it.
prefetch next-line flag (top 27, lane 13)             One entry of sixteen loses its step, which costs a
                                                      cycle only. Catch-up stays at 3.00 rows a cycle.
page buffer valid clear of one tag (top 9)            The valid bit of tag t is cleared when t + 2 is read.
                                                      The top requests t again only after its whole group
                                                      of 16 tags is released, so the late clear is unseen.
``data_start[25]`` stuck at 0 (top 28)                Needs a stream of 2^25 lines.
decoder ``page_end`` outside PAGE_CHECK (top 92)      Wrong only in PAGE_WAIT and PAGE_CHECK, and every
                                                      flag computed then is flushed at PAGE_BOUNDS. The
                                                      proof was undecided.
decoder ``page_first`` on a page error (top 105)      Changes only in HALT, where nothing reads it before
                                                      the next START. The proof was undecided.
decoder ``run_base_row`` on leaving a page (lane 91)  PAGE_TEST sets the same value before it is used.
                                                      Not proved.
``cmd_armed`` reset value (top 93)                    The register file drops a pending command long before
                                                      the core leaves a reset of the minimum length.
``cmd_length`` capture condition (top 98)             The core copies the command within three clk cycles,
                                                      and COL_* writes are refused while CMD_BUSY is set.
prefetch busy bit 11 (lane 19)                        Marks entry 11 busy while another bank's read is in
                                                      flight, which only delays that fetch.
page buffer bank 3 read in drain or idle (lane 98,    Extra reads of one bank whose data no queue load
lane seed 2 9)                                        uses.
cursor ``take[2]`` in consume (lane seed 2 15)        One entry is dropped and fetched again.
``repeat_run`` in the arrival line flag (lane seed    The flag is set a cycle later. Repeat runs of 6 rows
2 17)                                                 still give 600 tuples per 1000 cycles.
``error_run`` reset value (lane seed 2 22)            RUN faults in every column still set RUN.
====================================================  ======================================================

Not checked: the open survivors were not given their own hand-made mutants in every lane, and the
widened proof was not run on the run_base survivor.
