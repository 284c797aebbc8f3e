Top mutant survivors after the request-arbiter fix
==================================================

The request arbiter and return check changed after the last draws, so we drew the top's mutants again with
seeds 1 and 2 (``signoff run signoff/tru.toml --only mutants --seed N -j 4``). Seed 1 left two survivors and
seed 2 eight, and seed 2 sat exactly on the bar::

    pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Two of the ten changed values, and two more only cycles. We added two directed cases for the first kind and
left the rest open with their reasons below.

Rows of the next line at three rows a cycle
-------------------------------------------

Seed 1, survivor 8, holds bit 2 of the entry word at position 2 of lane 1's cursor window, so a row of the
next line in words 0 to 3 is refused when the head's word is at most that word plus 4. It only costs cycles,
and no test had rows that leave the next line's low words for the third position. ``test=review_r2`` now
runs a second stream in which every second row of eight 64-bit columns is requested, one literal page per
column, and holds each column in turn as stream 0 does. Four rows share a line, so every other cycle takes
rows of the next line, and the specification's window rule gives 3.0 rows a cycle.

The first try used stream 0's 300-cycle memory and measured 1.57 rows a cycle on the unchanged RTL. With 128
lines in flight a column gets at most 128 lines per round trip, 0.43 lines a cycle, and four rows a line need
0.75. With a 40-cycle memory and returns in random order the rate still dipped to 2.65 in some columns,
because the reader waits for the line it needs next. The stream now has a 40-cycle memory that returns its
due lines in stream order (a new memory-model setting, word 9 of the case), and every column then measures
2.99 to 3.01 over 100 lines, from seeds 1, 3 and 5. The specification (section Catch-up) now states this rate
and the supply that it needs. A hand-made copy of the mutant in every lane measures 2.67::

    R2 stream 1, column 3: lag 312 rows at release, closed after 300 cycles, catch-up 2.67 rows a cycle
    BENCH FAIL at cycle 57767: R2 stream 1, column 3: catch-up 2.67 rows a cycle, below 2.85

Rows two or three lines apart at 8 to 32 bits
---------------------------------------------

Seed 2, survivor 1, clears bit 2 of the line shift of one prefetch entry in lane 4, so at 8, 16 and 32 bits
its line number is the sixteenth of the line that the offset falls in. Its next-line flag is then true for a
row two or three lines on whose sixteenth equals the head's line number plus one. If that row also lies in a
word below the head's, the cursor takes it as a row of the next line and the unpacker reads its value from
the wrong line.

Such a pair only meets at the head with both entries settled and both lines queued when the cursor has been
held, which a run header does. ``test=review_r1`` has three new streams (6 to 8, one a width) of literal runs
of six lines. Each run holds up to two early rows, a row in the last word of line 0, 1 or 2, and a row two or
three lines on in the matching sixteenth, and batches come with gaps as in stream 2. A hand-made copy of the
mutant on entry 5 in every lane fails in stream 6::

    BENCH FAIL join at cycle 25073: tuple 53 (slot 53) column 0 is 0x0000000000000043, expected 0x0000000000000013

Results
-------

All twelve runs pass on the RTL (14.9 s for the set, review_r1 1.0 s and review_r2 2.0 s).

=================  ==============================  ==============================
Draw               Before (all, control)           After (all, control)
=================  ==============================  ==============================
top, seed 1        29/30 96.7%, 19/20 95%          30/30 100%, 19/20 95%
top, seed 2        26/30 86.7%, 16/20 80%          27/30 90.0%, 16/20 80%
=================  ==============================  ==============================

The draws after the change took 12 and 18 minutes (-j 4, side by side). Seed 1's survivor 8 is caught by
``test=review_r2`` and seed 2's survivor 1 by ``test=review_r1``::

    8,all,caught,test=review_r2,"rtl/lane/tru_lane_cursor.sv:89: bit 2 of 'entry_word[entry]' stuck at 1, ...
    1,all,caught,test=review_r1,"rtl/lane/tru_lane_prefetch.sv:222: bit 2 of '3'd6 - 3'(width_code)' stuck at 0 ...

Open survivors
~~~~~~~~~~~~~~

==============================================  ==============================================================
survivor                                        reason it stays open
==============================================  ==============================================================
lane ``error_any`` without PAGE and RUN         Only cycles. After a PAGE or RUN error the lane waits for the
(seed 1, 107, lane 2)                           core's drain, which every error sends, and starts releasing
                                                its held lines 6 cycles later. No port property states when
                                                those credits come.
page buffer valid clear of tag 73 at the read   Tags 73 and 75 lie in one run of 16 tags, and the arbiter asks
of tag 75 (seed 2, 9, lane 7)                   for tag 73 again only after the whole run is released, so no
                                                legal return meets the late clear. A stray return on tag 73 in
                                                that window sets TAG either way. The lane then drops it and
                                                starts its drain a few cycles sooner.
prefetch next-line flag of entry 9 (seed 2,     Only cycles. A row in entry 9 that opens the next line at
27, lane 2)                                     the second or third position waits a cycle. That happens at
                                                most once in 16 rows, a few percent of the catch-up rate by
                                                our estimate, inside the 5% that the check allows, and in the
                                                second R2 stream entry 9 never opens a line.
``data_start[25]`` stuck at 0 (seed 2, 28,      Needs a stream of 2^25 lines, 33.5 million cycles at one line
lane 5)                                         a cycle, far past the bench's 40-second budget.
decoder ``page_end`` outside PAGE_CHECK         Wrong only in PAGE_WAIT, PAGE_CHECK and the one PAGE_BOUNDS
(seed 2, 92, lane 3)                            cycle, and every entry that arrives then is flushed before
                                                the cursor reads it. Not proved: the argument needs the
                                                decoder, the prefetch buffer and the cursor together.
``cmd_armed`` resets to 1 (seed 2, 93)          The register file drops a pending command within about 4
                                                ``pclk`` cycles of ``rst_n`` falling, long before the core
                                                leaves a reset of the minimum length. Only a shorter reset,
                                                whose outcome the specification leaves open, shows it.
``cmd_length`` copied every ``pclk`` cycle      The core copies the command within 3 ``clk`` cycles of the
(seed 2, 98)                                    request. ``COL_LENGTH`` writes are refused while CMD_BUSY is
                                                set, and an APB reset clears the request in the cycle before
                                                the mutant's copy changes. A proof needs both clocks.
decoder ``page_first`` on a page-end mismatch   Changes only on the way to HALT. The cursor is stopped there,
(seed 2, 106, lane 3)                           and START loads ``page_first`` again before anything reads
                                                it. Not proved, for the same reason as 92.
==============================================  ==============================================================

Not checked: the four-state simulator was not run on the new streams, the hand-made mutants cover every lane
at once rather than the drawn lane alone, and no proof was written for the survivors left open.
