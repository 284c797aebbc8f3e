First testbench runs with both levels
=====================================

The top-level testbench ran against the complete RTL for the first time at M = 3.

The workload run stopped with no tuple after 64 batches. Admission let all 512 slots fill, and the lane counts
its written slots against its head in 9 bits, which reads 0 when all 512 are written, so no lane resolved a row.
The top now caps the slots admitted and not yet counted free at 501 (512 less the 3-cycle reuse margin and one
batch), as the plan's usable window says. The workload then gave ``FIGURE tuples_per_kcycle 1000``.

``test=review_r6`` (pages of 65,535 rows) then failed: tuple 1 (row F + 65,534) carried 0 in column 1. The
lane's count of lines present in the queue saturated at 2,048 lines, so values past row 16,384 of a 64-bit run
came from the wrong line. The count now has 14 bits, and the run passes.

At 21:27 UTC 11 of 12 runs passed. ``test=resets`` with random start seed 5 failed because the lane's staging
overflow assertion fired at the first clock edge, before reset had acted.

The mutant run at 21:49 UTC passed both bars, with five survivors (two in the decoder, one in the prefetch
flags, one in the APB register writes, one in the staging writes) that are given better tests.
