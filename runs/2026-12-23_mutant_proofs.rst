Proofs for the top's open mutant survivors
==========================================

Eight survivors of the top's mutant draws (seeds 1 and 2) were left open with arguments only, as the record
of the top's mutants after the request-arbiter fix lists. We took them up again, in the order of how much a
proof or test could settle. Two are now proved, one turned out to be reachable by legal traffic and needs a
new bench case, and five stay open with their reasons.

Command handshake (seed 2, 93 and 98)
-------------------------------------

Both mutants change one register on the APB side of the command handshake. A first miter held two whole
copies of the register file and the core control with a shared reset pipeline. At 5,902 registers it was
undecided after 10 minutes of PDR (frame 124), and signal correspondence merged almost nothing, because the
copies differ for a while after every core reset. We dropped it.

``scripts/prove_command_handshake.sh`` now runs the unchanged register file, core control and reset pipeline
once, and beside them a shadow of the mutated register with the mutant's logic, fed from the same signals.
The assertion is the condition under which the shadow cannot reach any other register:

==============  ===============================================  ==============================================
mutant          shadow                                           must agree
==============  ===============================================  ==============================================
93              ``cmd_armed`` set to 1 in reset                  outside reset, while the synchronized request
                                                                 is high
98              ``cmd_length`` loaded in every ``pclk`` cycle    whenever the core takes a START
                except a ``CMD`` write
==============  ===============================================  ==============================================

Each ``clk`` and ``pclk`` input of the miter marks a rising edge in that step, so every flop becomes a
register of the global step with its clock as enable, and the two clocks keep any phase. The environment is
held to what the specifications state, and nothing else:

* clocks in ``func`` at 714 ps and 10 ns (specification, section Targets), so 14 or 15 ``clk`` edges fall in
  every ``pclk`` period,
* ``rst_n`` low for at least 64 ``clk`` and 4 ``pclk`` cycles and ``presetn`` for at least 4 ``pclk``
  cycles, overlapping in any way (interface specification, section Resets), less one edge each for the
  edge that may sample either level,
* APB3 transfers (interface specification, section APB): an access phase follows a setup phase, or an
  access phase that ``pready`` held, with the same address, direction and data.

Every other input is free, and every register starts at 0 under both resets. PDR proves both (ABC, 300 s
limit, undecided counts as a failure)::

    PROVED armed_reset: the armed shadow agrees wherever it is read
    Invariant F[75] : 366 clauses with 0 flops (out of 98)
    PROVED length_copy: the length shadow agrees wherever it is read
    Invariant F[46] : 2094 clauses with 0 flops (out of 943)

``scripts/prove_command_handshake_fails.sh`` runs the same miter on two real faults and needs a
counterexample for each: a register file that keeps a command across a core reset (``request_kept``, with
the 93 shadow) and ``cmd_length`` loaded one ``pclk`` cycle after the ``CMD`` write (``length_late``)::

    caught request_kept: ... Output 0 of miter "miter" was asserted in frame 415.
    caught length_late: ... Output 0 of miter "miter" was asserted in frame 346.

We also loosened each constraint once by hand, to see which of them the proofs rest on:

==============================================  ===========================  ===========================
constraint                                      93                           98
==============================================  ===========================  ===========================
as stated                                       proved                       proved
core reset of 40 ``clk`` edges                  fails at frame 245           not run
``clk`` as slow as ``pclk``                     proved                       fails at frame 92
no APB3 rule                                    not run                      fails at frame 269
==============================================  ===========================  ===========================

What the proof leaves out: in reset the 93 mutant can take a pending command and load the four
configuration fields of the copy (base, length, first row, width). The arbiter and the lanes read them only
from the next ``cfg_start``, which loads them again, but this is argued from the RTL, not proved. The
synchronizers are modeled as clean samples: edges of both clocks in one step see each other's old values,
and metastability is not modeled.

Page buffer valid clear of tag 73 (seed 2, 9)
---------------------------------------------

The earlier reason does not hold. The mutant clears ``line_valid[73]`` at the read of tag 75 instead of
tag 73, so a return on tag 73 between those two reads is taken as a second return on a held tag, sets TAG
and is dropped. The arbiter asks for tag 73 again before tag 75 is read when the stream's last run is short.
With ``COL_LENGTH`` = 128 k + 74 or 128 k + 75 (k at least 1), the last run is tags 64 to 73 or 64 to 74,
and it fits once 74 or 75 lines are released, that is with tag 75 of the earlier lap not yet read. The return
link allows the lines of a request to come back in any order (interface specification, section Memory
return), so the stream line of tag 75 can still be out when the new tag 73 returns.

A proof on the page buffer with legal returns would therefore fail, so the survivor needs a case: column 7
(the drawn lane) with ``COL_LENGTH`` = 202, its stream line 74 returned about 400 cycles late and every other
line after 40 cycles. The unchanged RTL must pass, and the mutant should set TAG with column flag 7. The bench's
memory model can hold a whole column but not one line, so the case is not written yet.

Still open
----------

============================================  ===================================================================
survivor                                      reason
============================================  ===================================================================
``data_start[25]`` stuck at 0 (seed 2, 28)    Not equivalent. ``data_start`` counts stream lines from 0 at
                                              ``cfg_start``, and a skipped page still reads its lines one a
                                              cycle, so bit 25 needs 2\ :sup:`25` lines (33.5 million cycles).
                                              No register moves the count, and the bench has 40 seconds.
decoder ``page_end`` outside PAGE_CHECK       Not attempted again. The argument needs the decoder, prefetch
(seed 2, 92), ``page_first`` on a page-end    buffer and cursor together.
mismatch (seed 2, 106)
lane ``error_any`` without PAGE and RUN       Only cycles, and no port property states when the credits of
(seed 1, 107), prefetch next-line flag of     a drained lane come, or the catch-up rate to the precision that
entry 9 (seed 2, 27)                          the mutant changes.
page buffer clear of tag 73 (seed 2, 9)       Reachable, the case above is not written yet.
============================================  ===================================================================

Results
-------

=============================================  =============  ==========
check                                          result         time
=============================================  =============  ==========
``prove_command_handshake.sh`` (93 and 98)     both proved    16 s
``prove_command_handshake_fails.sh``           both caught    66 s
=============================================  =============  ==========

No mutant draw was rerun, because no new test kills a survivor. A proof does not change the sign-off
command's count, so the draws stay at seed 1 30 of 30 and seed 2 27 of 30 (16 of 20 in control).

Late line at the end of a stream (seed 2, 9)
--------------------------------------------

The survivor's line is 37, not 73. The mutated netlist compares the read line with ``{4'h9, b, 1'h1}``, a
6-bit constant (37, or 39 with the mutant's bit set), which the section above read as 0x49. The argument
holds with the tags moved: the mutant clears ``line_valid[37]`` at the read of tag 39, and with
``COL_LENGTH`` = 128 k + 38 or 128 k + 39 the last run is tags 32 to 37 or 32 to 38, which fits while tag 39
of the earlier lap is not yet read. A first case built on line 74 left the survivor standing.

The bench's memory model can now hold back one line of one column. Words 12 to 14 of a stream in the case
file give the column, the stream line and the extra latency, and 0 leaves them off, so every other case file
stays as it was. The case is stream 9 of ``test=review_r5``. Column 7 is the only active column and holds
one 64-bit literal page of 166 lines (128 + 38), every second row is requested, and the memory answers in 40
cycles, with stream line 38 held back 400 cycles more. We put it in ``review_r5`` because that run checks
how streams end and closes each one with STOP and IDLE, which this case needs. ``test=errors`` waits for an
error on every stream, and ``test=handshakes`` drops requests at random, which would move the short last
request.

The window is real only if the new line of tag 37 comes back before line 38. The memory model records the
furthest stream line that came back ahead of the late line, and the bench requires line 38 + 127, a whole
lap of tags. The unchanged RTL passes::

    R5 a late line at the end of the stream: 656 tuples checked, 82 batches, cycle 32784
    R5 a late line at the end of the stream: stream line 38 of column 7 came back after stream line 165

With mutant 9 on, the lane drops the new line of tag 37 and the run stops at the watchdog, with all 166
lines returned and 165 released::

    BENCH FAIL at cycle 400001: watchdog: test review_r5 still running after 400000 cycles; 144 tuples, 36 batches, 803 requests, ...

``scripts/late_line_fails.sh`` cuts the extra latency to 16 cycles and needs the window check to fail::

    caught early line: R5 a late line at the end of the stream: stream line 38 was overtaken only up to line 127

The run grew from 29,759 to 32,804 cycles (0.6 s), and the twelve runs take 14.7 s together. The mutant's
run ends at the watchdog after 8.5 s.

The seed-2 draw (``signoff run signoff/tru.toml --only mutants --seed 2 -j 4``) now catches survivor 9 in
``test=review_r5``:

=============================  ==================  ==================
draw, seed 2                   before              after
=============================  ==================  ==================
all                            27 of 30 (90 %)     28 of 30 (93.3 %)
control                        16 of 20 (80 %)     16 of 20 (80 %)
run time                       1,112 s             1,024 s
=============================  ==================  ==================

The "before" run already had the case on line 74 and left survivor 9 standing, so it gives the same count as
the draw without the case.

Order of steps in the recount proof
-----------------------------------

``scripts/prove_decoder_recount.sh`` optimized the miter before it gave the registers their zero start and
turned undefined values into free inputs. Registers without a reset were therefore undefined during the
first optimization and could be folded, which is the fault that the page-buffer proof had. The script now
runs both ``setundef`` steps right after the cut of the macros, as ``scripts/prove_pbuf_read.sh`` does, and
its prover has the same 600 s limit. The failing twin calls the same script, so it changed with it.

====================================  ==================  ==================
miter                                 before              after
====================================  ==================  ==================
registers                             2,373               2,387
free inputs                           747                 16,625
``survivor``                          proved, 24 s        proved, 95 s
``missing`` (must fail)               not run             caught, frame 11
====================================  ==================  ==================

The free inputs grew because ``setundef -undriven -anyseq`` also replaces every undefined constant with a
free input, and these constants are now still in the design when it runs. Before, the optimization chose
their values. The proof holds either way::

    Networks are equivalent.  Time =    95.26 sec
    caught missing recount: NOT PROVED missing: Networks are NOT EQUIVALENT.  Time =   134.26 sec Output 1 of miter "miter" was asserted in frame 11.
