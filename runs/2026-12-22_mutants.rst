Mutants and coverage
====================

The mutant draw of seed 1 passed both bars at 21:49 UTC with five survivors. Two got better tests, one was
proved equal by the sign-off command itself, and two are argued equal from the RTL but not proved:

=============================================  ==========================================================
survivor                                       outcome
=============================================  ==========================================================
prefetch: next-line flag term inverted         caught by ``test=review_r1`` (sparse 64-bit rows, queue filled ahead)
APB: COL_WIDTH write condition inverted        caught by ``test=registers`` (refused write must leave the register)
decoder: ``state != HALT`` constant bit        proved equal and replaced by the sign-off command
decoder: recount case match stuck at 1         open: a recount gives the running count unless the data start
                                               has just moved, which happens only where no row is taken
staging: ``!head_done[bank]`` stuck at 1       open: banks already written get the same row again, and padding
                                               lands in slots that later batches overwrite before any read
=============================================  ==========================================================

With the new tests the seed-1 draw catches 29 of 30 over all modules and 18 of 20 in control logic. A review
draw with ``--seed 2`` caught 24 of 30 (the bar is 85%) and 15 of 20 before the last additions; one of its
survivors (a request address bit stuck at 0) is now caught by column bases with high address bits, and the
others (prefetch flags at 8, 16 and 32 bits, decode faults that sit only in column 2, a long counter) are open.

Coverage over the twelve runs is 99.64% of lines and 99.50% of branches. The two points left are a decoder branch
for a row below the page's first row, which the top's order check makes unreachable, and an empty default of
the column-register write case, whose offsets are unmapped.
