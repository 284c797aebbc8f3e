=========================
Bonette-TRU design review
=========================

Before design work began, the plan was reviewed by reviewers who saw only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults they could show. Rows R1 to R9 come from
that review and rows S1 to S3 from a second review of the plan. Rows P1 to P7
come from a review of the specification's section Power by a reviewer who saw
only the requirements and that section. Each fix is now part of the
specification.

The last column names the testbench run (``make bench-run TEST=NAME`` runs
one, ``make bench`` runs them all) or the flow run that covers the case. The results of the
latest runs are kept in ``runs/``. A row whose run has not passed is still
open.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - The cursor advanced the two-line window, but the unpacker extracted k
       cycles later from a window that had moved on. With M = 8 on a 64-bit
       literal run, rows 0 to 7 got the values of rows 24 to 31. Holding the
       lines instead halves throughput, and every 5th row of eight 64-bit
       columns then gives 0.8 tuples a cycle.
     - A line queue, read the cycle after the cursor decides. A line leaves
       after the last row that needs it is extracted, the cursor resolves
       only rows in queued lines, and one line is read a cycle. The queue
       holds 8 lines, which also cover the page buffer's read latency.
     - ``test=review_r1``, 64-bit columns with every row and with every 5th
       row requested, each at 1,000 tuples per 1,000 cycles
   * - R2
     - high
     - An in-order row-ID prefetch that stopped at the macro busy with the
       retire read locked in step with the head, one slot a cycle. A lane
       400 rows behind stayed about 365 behind at M = 8 and never gained at
       M = 2.
     - The prefetch buffer (16 or 32 entries, a valid bit each) fills out
       of order from any macro the retire read leaves free. Catch-up is M
       rows a cycle while the lane holds the head and min(M, 7) after.
     - ``test=review_r2``, one column's returns held for 300 cycles. It
       catches up at 3.00 rows a cycle and closes a lag of about 500 rows in
       372 cycles. With every second row requested, which takes rows of the
       next line in every other cycle, each column also catches up at 3.0
       rows a cycle. Slot pipeline model.
   * - R3
     - high
     - Row-ID writes had first priority on the slice write port, and the top
       could admit a batch a cycle. With 120 slots queued and one lane
       holding the head, 47 back-to-back batches stopped its value writes
       for 47 cycles, and the steady state capped value writes at 7M/8.
     - Value writes come first. A passing batch waits in a four-batch
       staging buffer per lane and is written into macros the unpacker
       leaves free. Each lane returns ``adm_credit`` per batch written, and
       the top admits only while every lane has room.
     - ``test=review_r3``, column 3 completes 3.00 rows a cycle while 50
       batches arrive. Slot pipeline model with admission every cycle.
   * - R4
     - high
     - A core reset alone in mid-traffic cleared the page buffer without
       returning credits, and lines in flight arrived after the reset on
       tags that were outstanding again. Stale data was decoded as new
       lines, or the lane deadlocked on a missing tag.
     - The request channel and return link are in the core reset domain at
       both ends, an integration requirement, and returns during reset are
       dropped. To reset the core alone while memory runs, software stops
       the stream and waits for IDLE first.
     - ``test=review_r4``, a core reset in mid-traffic with the memory side
       reset, then the drain procedure and a core reset alone. Return-link
       model with reset.
   * - R5
     - high
     - A stream whose length was not a multiple of eight could not end.
       Padding with a repeated row ID set the error, although sorted row IDs
       may repeat, and padding with higher row IDs gave extra tuples.
     - ``rid_count`` gives one to eight leading row IDs, and absent entries
       take no slot. Row IDs must not decrease, and a repeated row ID gives
       a repeated tuple.
     - ``test=review_r5``, streams of 1, 7, 9, 13 and 1,003 rows back to
       back, with repeated row IDs
   * - R6
     - medium
     - A page of 65,536 rows made the 16-bit run end wrap to 0, so no row of
       the run resolved, and row F + 65,536 wrapped onto row F's value.
     - Pages hold at most 65,535 rows, and a full-width compare before the
       cursor loop finds rows beyond the page.
     - ``test=review_r6``, pages of 65,535 rows
   * - R7
     - medium
     - An output FIFO sized for the six retires in flight, with its free
       entries counted at the decision 270 um away, has an eight-cycle
       credit loop. It gave 6/8 of a tuple a cycle with ``tup_ready`` held
       high.
     - The FIFO depth covers the loop from decision to freed entry, nine
       entries.
     - ``test=workload``, where ``FIGURE tuples_per_kcycle`` must be 1000,
       and ``test=handshakes`` toggling ``tup_ready``
   * - R8
     - medium
     - The top's grid started at M6, so the top's own cells in the north and
       south strips (FIFO, retire stages, 4,168 port buffers) had no rails,
       an unconnected supply.
     - The top has M1 and M2 rails and M5 straps in its strips, joined to M6
       to M9.
     - The connectivity check of the top's grid stage, which both supply
       nets pass
   * - R9
     - medium, not confirmed
     - A single request register in the south strip, refilled only on
       acceptance, needs ``mreq_ready`` from the south pin at the arbiter
       250 um away in one cycle, about 705 to 735 ps against 714.
     - The south stage is a two-entry skid buffer that sends a registered
       space-free signal north.
     - Placed timing at the slow corner (``mreq_ready`` into the skid
       +71.2 ps, the skid's free count to the arbiter +72.0 ps), and
       ``test=handshakes`` with ``mreq_ready`` toggling. Still open after
       routing with the lane's views: the free count meets by 5.2 ps, but
       ``mreq_ready`` into the skid misses by 49 ps behind hold buffers and
       an early skid clock (runs, top clock tree and routing)
   * - S1
     - high
     - Software had no way to stop a running stream, although a core reset
       with the memory side running depends on a stopped stream with no
       line outstanding.
     - The STOP command ends admission, lets the admitted rows finish,
       drains the lines in flight and then shows IDLE (interface
       specification, section Commands and stream life cycle).
     - ``test=review_r4`` (STOP, drain and a core reset alone) and
       ``test=review_r5``, where STOP ends every stream
   * - S2
     - high
     - Resets asserted asynchronously but driving synchronous-reset flops
       clear state in different cycles in different parts of the block.
     - Assertion and release are both synchronized in each domain, and each
       reset's minimum length includes its synchronizer.
     - ``test=resets`` and ``test=reset_sweep``, each reset alone in
       mid-traffic and both together at the minimum lengths, from random
       start states, a core reset in every cycle of a START handshake and an
       APB reset at every ``pclk`` offset, with an access in the first cycle
       after.
   * - S3
     - medium
     - The encoding of ``mreq_lines`` was undefined, so the memory side
       could read 0 as one line or as sixteen.
     - ``mreq_lines`` is the number of lines minus one.
     - Every run, because the testbench's memory model reads lines minus
       one and checks every request
   * - P1
     - high
     - The drop budget closed only on the layout tool's solver. The sign-off
       run's solver read 32.6 mV (VDD, lane 7) and 39.4 mV (VSS, lane 0)
       against 12.6 mV, V8, M8 and V7 read over their budget lines, and
       neither column of layer shares added up to its total.
     - The lane's abstract declares its full-height supply straps as pin
       pieces at the top's M6 crossings. The budget's measured column now
       comes from the sign-off run's solver on that abstract, 2.10 mV (VDD)
       and 2.00 mV (VSS), and its layer shares add up to within 0.1 mV of
       the total, since shares under 0.05 mV are left out. The layout
       tool's column is dropped. The sign-off ir check reads the lanes at
       1.92 and 1.81 mV.
     - ``make top-grid-drop GRID_DROP_SHARES=1``, and the sign-off ir check
       of the routed top
   * - P2
     - high
     - A 12 um pad covers only the four middle straps of its eight-strap M9
       bundle. A 2-D estimate with only those four fed put M9, V8 and M8 at
       7.8 mV for an inner site and 10.9 mV for lane 7, over their 7.0 mV.
     - Each site now has an M9 landing 21.9 x 12 um that joins all eight
       straps of its bundle, and the solve is still fed only at the V8 vias
       under the pad. The sign-off solver reads M9, V8 and M8 at 0.64, 0.10
       and 0.26 mV at lane 7, 1.0 mV together (1.5 mV before the landings).
     - ``make top-grid-drop GRID_DROP_SHARES=1``, and the sign-off ir check
   * - P3
     - medium
     - The end columns of bump sites serve 55.5 um of die, not 50 um, which
       puts M9 at 3.9 mV against its 3.5 mV line and M8 at 3.2 mV against
       3.0 mV.
     - The M9 and M8 lines are now set from the end case, 3.9 and 3.2 mV,
       and the lines from V7 down to the lane pins from their own
       derivations, which leaves 2.1 mV of margin. The sites stay where the
       integration notes place them. The end lanes, lane 7 on VDD and lane 0
       on VSS, are the worst lanes in the solve at 2.10 and 2.00 mV.
     - ``make top-grid-drop GRID_DROP_SHARES=1``
   * - P4
     - medium
     - The 12.6 mV design limit was applied to a solve at 0.7 V. At 0.63 V
       the same power draws 0.7 / 0.63 times the current, so a grid that
       read 12.6 mV would drop 14.0 mV, 2.2% of 0.63 V.
     - None. The case holds the lane at 193.8 mW, but at 0.63 V the cells'
       switching power falls with the square of the supply. With the macros
       at their fixed 3 mW (76.2 mA), a lane draws 263.7 mA a rail at 0.63 V
       against 276.9 mA in the solve, so the solve at 0.7 V is the heavier
       case and keeps the 12.6 mV limit.
     - ``make top-grid-drop`` (limit 12.6 mV)
   * - P5
     - low
     - The V5 line used the average current a cut. A full-height crossing
       away from the banks feeds 5.81 x 2.16 um, 0.098 mA a cut, which is
       1.15 mV at 11.8 ohm against the 1.0 mV line, and a count of cuts a
       lane cannot see it.
     - The V5 line is 1.2 mV. ``make top-grid-vias`` now checks every pin
       piece, one a crossing, for its two cuts, besides the count a lane.
     - ``make top-grid-vias``, and ``make top-grid-checks-bad-input`` (lane 5
       with every other V5 via removed)
   * - P6
     - low
     - Pin pieces 2.16 um long centred on every crossing cannot cover both
       rails' straps, whose crossings are 1.08 um out of phase. The M5 drop
       between landings, about 0.2 mV, falls in neither level's run.
     - The pieces are cut half way between crossings, and the end pieces
       run on to the ends of the strap (1.06 to 2.22 um). Both rails have
       129 crossings a strap and 1,419 pieces a lane. The M5 drop between
       landings keeps its own 0.5 mV line in the top's budget. The lane's
       run still takes its straps whole as supplies.
     - ``make top-grid-vias``. The M5 drop between landings is derived, not
       measured
   * - P7
     - low
     - An M7 strap of 0.608 um meets the stated width rules and has 11% less
       resistance than 0.544 um. The text put each strap's inner edge on
       the outer edge of its pin, which contradicts a pair centred on its
       pins with a 0.072 um gap.
     - The width stays 0.544 um, because M7 takes 0.24 mV at lane 7 and
       0.608 um would save about 0.03 mV for two more M7 tracks a pair. The
       text now says what the grid builds: each pair is centred on its pin
       pair, and each strap's inner edge lies on the inner edge of its own
       pin.
     - The grid stage, which places the pairs from the lane's pin geometry

The review also checked these and found that they close: the lane area at 63%
utilization with 15% growth, the page buffer in two rows of four macros, the
return and tuple pin counts on their edges, the 6-of-8-cycle retire path with
the macro's derated read, the insertion budget, and hold buffers at 3 to 5% of
lane cell area.
