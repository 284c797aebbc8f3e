Stale next-line flag in the lane's prefetch buffer
==================================================

A probe of the lane found that a prefetch entry's next-line flag is computed from the registered offset of
the entry before it, one cycle late, without regard to whether that entry was valid then. The cursor takes a
row as a line step (``entry_step``) only together with the row before it, so the entry before is valid in the
cycle of use. It may, however, have arrived only in the cycle before. The flag was then computed from the old
offset that the entry kept from another slot, or from the previous run after a flush.

The case ``prefetch_flush`` builds it, and ``test=review_r6`` runs its two streams after its own, since the
sign-off limits allow at most 12 bench runs. Eight 64-bit literal columns carry pairs of runs: a short run with no
requested row, then a run of 32 rows with a requested row in line 0, two in line 1 and one in line 3. The short
run's length leaves the old offset of the third requested row exactly one line (modulo 16) below the fourth
row. A retire read on the third row's register file in the refill cycle delays that entry by a cycle. The
first stream holds ``tup_ready`` high and the second drives it at random, which puts the retire reads at many
phases.

On the RTL of commit f421fd3 the run fails in lane 7 of the first stream. At 1659 ns a run change flushes the
buffer, and the next cycle's retire read on bank 6 delays entry 14 (slot 62) by a cycle. At 1663 ns the head is
slot 61 (line 1), slot 62 has just arrived and slot 63 (line 3) is settled, but slot 63's flag came from entry
14's old offset (line 18, low bits 2), so the cursor takes slots 61 to 63 in one cycle and the unpacker reads
word 1 of line 2 for row 0x500000bf8e::

    tuple 63 (slot 63) column 7 is 0xe661c21cac7d3a64, expected 0xd19cfef974c99483
    BENCH FAIL

Run inside ``test=review_r6``, the same RTL fails at another tuple of the first stream::

    BENCH FAIL join at cycle 13133: tuple 51 (slot 51) column 6 is 0x9f63f1ad95d01934, expected 0x869547ef55d4ada0

With the error limit raised, the case gives 54 wrong values in 7 of the 8 lanes, 20 in the first stream and 34
in the second. A stale flag in the other direction (a line step read as none) makes the cursor stall a cycle
and costs only rate: a probe counted 853 such cycles in ``test=workload`` and 812 in ``test=review_r4``, none in
``test=lane_timing``, whose exact cycle counts the specification gives.

Fix
---

The flag is now cleared while the entry before is arriving (``rtl/lane/tru_lane_prefetch.sv``). A step is used
only when the entry before is valid in that cycle, so if it was not arriving it was valid the cycle before with
the same offset, and a valid entry is never refilled. The extra term is a registered signal, so the path is
unchanged in depth.

=====================  ==========================  ===========================================
run                    RTL of commit f421fd3        with the fix
=====================  ==========================  ===========================================
``review_r6``          BENCH FAIL at tuple 51       BENCH PASS, 1,430 more tuples
``lane_timing``        pass                         pass, same cycle count
``review_r2``          pass                         pass, same cycle count
``workload``           pass                         pass, same cycle count
``review_r1``          pass, 33,476 cycles          pass, 33,532 cycles, rate figures unchanged
``review_r4``          pass, 14,344 cycles          pass, 14,414 cycles, 7,453 handshakes (was 7,748)
=====================  ==========================  ===========================================

Not checked: no formal proof that the fix is complete. The argument above and simulation at M = 3
(16 entries a lane) stand for it. The lane's layout and sign-off are rebuilt on the new RTL by ``make signoff``.
