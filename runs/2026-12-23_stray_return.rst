Stray return to an inactive column
==================================

The lane's sign-off run of 00:44 UTC (on the lane routed at 22:45 UTC, RTL of commit 72253ac) failed its
gate-level check in one run out of 24: ``test=errors`` from the random start state of seed 3, on the
synthesized and on the routed netlist alike::

    BENCH FAIL memory at cycle 53957: column 6 credit for stream line 0 (tag 0), which has not returned

The netlist does not differ from the RTL here. The RTL bench fails the same way from seed 3 with all-zero,
all-ones and random start states, so only the testbench's random stream matters. Stream 14 of the case
("TAG: return for inactive column 6", column mask 0xBF) injects one return on column 6 with a random tag. In
this seed the tag was 0, which is the line the idle lane reads next, so the lane took the line and released it
with a credit at cycle 53955. Any other tag stays in the page buffer and is never released, so about one seed
in 128 reaches the case.

The interface specification decides which side is wrong. A return flagged by the top still reaches the lane
(section Errors), and the memory side gets a credit back for every released line (section Memory return). So
the lane's credit was legal and the memory model's check was the fault. With the model fixed, the same return
showed two faults in the RTL:

- The request arbiter asserted "column 6 released a line it did not request", and its count of lines held
  went below zero.
- The idle lane decoded the stray line's random data and set PAGE, so ERROR read 0x4009 in place of 0x4008.
  Nothing in the specification lets an inactive column report PAGE.

Fix (commit 5d3493e, which is also the RTL freeze): an inactive lane drains its page buffer, so stray returns
are released in tag order without being decoded, and the arbiter's line-count assertions apply to active
columns only. The memory model now counts a stray return on a free tag as held, and the inactive-column
injection always takes the tag that the lane reads next, so every seed reaches the case.

=====================================================  ==============================================
build                                                  ``test=errors``
=====================================================  ==============================================
old testbench, old RTL                                 fails from seed 3 (the message above)
new injection, old memory model, old RTL               fails from seeds 1, 2, 3 and the default
fixed memory model, old RTL                            fails on every seed (arbiter assertion)
fixed model and assertions, old lane                   fails from seed 3 (ERROR 0x4009)
fixed model and both RTL changes                       passes from seeds 1 to 12
=====================================================  ==============================================

Open: a stray return on an active column's next tag would still trip the arbiter's assertion; no test injects
that case. The gate-level runs of the new lane netlist come with the next whole sign-off run of the lane.
