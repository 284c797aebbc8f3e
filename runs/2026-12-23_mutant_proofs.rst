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
