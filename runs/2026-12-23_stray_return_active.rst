Stray return on an active column's next tag
===========================================

The earlier stray-return fix covered inactive columns only. An active column takes a stray return on the tag
it reads next as its next stream line, and nothing tested that. The interface specification now states the
outcome (section Errors, Stray return on the next tag): TAG and the column flag are set, the line is released
with its credit within 16 cycles, no count of lines outstanding goes below zero, and STOP still reaches IDLE
when every admitted row has been emitted.

``test=errors`` has five new streams (104 to 108) in which the memory model returns a line on the next tag of
an active column while nothing is outstanding on it. There are two moments. In streams 104 and 105 (columns 1
and 6) the stray comes after the last tuple, when the column has read its whole stream. Streams 106 to 108
(columns 0, 3 and 5) hold the request port low from START and send the stray on tag 0 before the column's
first request leaves the block. Streams 104 to 107 carry a copy of the line the tag will hold, or noise where
the lane never decodes it, so ERROR is compared exactly. Stream 108 carries noise on tag 0, which the lane
decodes as a page header, so PAGE, RUN and BEYOND are not compared there.

The frozen RTL (commit 5d3493e) fails. The request arbiter's assertion stops the run 5 cycles after the
first stray::

    error stream 104: stray return on tag 76 of column 1 at cycle 379569
    [271016000] %Error: tru_req_arb.sv:251: Assertion failed in tru_tb.dut.u_req_arb.unnamedblk11: tru_req_arb: column 1 released a line it did not request
    [271017000] %Error: tru_req_arb.sv:249: Assertion failed in tru_tb.dut.u_req_arb.unnamedblk11: tru_req_arb: column 1 holds 255 lines

A build with the assertions left out shows the same fault at the ports. The count of lines held falls from 0
to 255 in the arbiter, and the return check's count of lines released passes its count of lines sent, so
neither reports idle and STOP never reaches IDLE::

    error stream 104: ERROR 0x0208, 400 tuples before the fault at 400
    BENCH FAIL at cycle 549367: STATUS bit 2 not 1 after 4000 reads (0x00000022)

=====================================  ==================  ========================================================
stream (stray at cycle)                ERROR               frozen RTL
=====================================  ==================  ========================================================
104, column 1, after its last line     0x0208, specified   arbiter assertion 5 cycles after the stray, no IDLE
(379569)
105, column 6, after its last line     0x4008, specified   arbiter assertion 5 cycles after the stray, no IDLE
(552441)
106, column 0, before its request      0x0108, specified   passes, because column 0's request waited in the south
(724718)                                                   strip and the arbiter already counted the line as held
107, column 3, before its request      0x0808, specified   arbiter assertion (column 3 released a line it did not
(728317)                                                   request)
108, column 5, noise on tag 0          0x2009, allowed     arbiter assertion (column 5 released a line it did not
(731917)                                                   request)
=====================================  ==================  ========================================================

The ERROR values and the credit within 16 cycles are the same from seeds 1 to 4, and the four-state simulator
(seed 1) stops on the same assertions, the first at 271,015,479 ps (cycle 379,574). Every other run of the
testbench passes.

Open: the RTL fix. A release must not count in the request arbiter when the column holds no line, nor in the
return check when it has no line outstanding, and the arbiter's assertion then has to accept the release that
follows a stray return. ``test=errors`` stays failing until then.
