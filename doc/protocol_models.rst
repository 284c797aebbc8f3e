Protocol models
===============

Two parts of Bonette-TRU carry most of its ordering risk: the return link between a column's
page buffer and the memory side, and the slot pipeline that writes row IDs and values into the
window slices and reads them back at retire. We model-checked both in Murphi before writing their
RTL. ``model/return_link.m`` is a message model in which any message that a state does not expect
is an error. ``model/slot_pipeline.m`` is cycle by cycle, with every table of the pipeline and only
the stalls and priorities of the specification. Each model is kept at the smallest size at which
requests collide. Every counterexample below is also a testbench case.

Running them
------------

``make model`` generates each verifier with rumur, compiles it with ``-std=c11 -O2 -mcx16``
and runs it on two threads in ``build/model``. It is not part of CI. A run that takes more than
300 seconds is stopped and fails, because a model that slow must be cut down. Rumur comes from
the Debian package ``rumur``, which the make file does not install, and the target stops with a
message when it is missing. The log of each run, with any counterexample trace, is
``build/model/NAME.log``.

``make model-return_link`` and ``make model-slot_pipeline`` run one model. ``FAULT=NAME`` turns on
the constant ``FAULT_NAME`` in a copy of the model. That run passes only if the checker finds an
error, so it shows that the checks can see the fault.

.. list-table:: Checked configurations
   :header-rows: 1

   * - model
     - size
     - states
     - run time
     - result
   * - return link
     - 4 page-buffer lines and tags, runs of 1 or 2 lines, one core reset
     - 38,700
     - under 1 s
     - no error, liveness holds
   * - slot pipeline
     - 2 lanes, 2 banks, 4 slots, batches of 1 or 2, M = 2, 2 staging entries, 4 prefetch entries
     - 58,072
     - about 30 s
     - no error, liveness holds

We also ran the return link with 8 lines and runs of up to 4 lines (2,840,388 states, about
1 minute, no error) by editing its constants. The slot pipeline with a window of 8 slots had
explored 5.6 million states without an error, with the liveness check off, when we stopped it
after 25 minutes on two threads. That is not a complete check, so the default window is 4
slots. The window size matters only for how soon a slot is reused, and 4 slots reach reuse
sooner.

Return link
-----------

What it covers
~~~~~~~~~~~~~~

The model has one column. The top requests runs of consecutive stream lines into free page-buffer
lines. Stream line ``j`` uses tag ``j mod 4`` (``j mod 128`` in the design), and a run never
crosses a multiple of 2 in tag (16 in the design). The top counts lines requested and not yet
released and never lets that count pass the page-buffer size. The memory side starts with one
credit per page-buffer line, spends one per return and returns lines in any order. The lane
stores each return at line ``tag`` with a valid bit and releases lines in stream order. A
release sends a pulse to the memory side (``mrsp_credit``) and one to the top (``pb_free``), and
each pulse is in flight for an arbitrary time. STOP ends requests, the lane drains the lines
still in flight, and the top goes idle.

The core reset is a sequence of steps in any order: ``rst_n`` falls, the memory side, the top and
the lane each enter reset, ``rst_n`` rises, and each part leaves reset. The lane always follows
the top, because it gets its reset through the top's pipeline. Returns that arrive while the top
or the lane is in reset are dropped. Two kinds of reset are modeled: one in which the memory side
resets with ``rst_n`` (credits back to full, lines in flight dropped), allowed at any time, and a
reset of the core alone while the memory side keeps running, allowed only when the top is idle.

Each line carries the number of its stream and its stream index as data, so a line from before a
reset or from an earlier stream can be told from a new one.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - kind
   * - a return never lands on a line that is held
     - assertion on return
   * - a return is on a tag that is outstanding
     - assertion on return
   * - lines leave the page buffer in stream order with their own data, never from an earlier stream
     - assertion on release
   * - credits never go above their maximum (and never below 0, by type)
     - assertion on credit
   * - ``pb_free`` never arrives with no line outstanding
     - assertion on release to the top
   * - credits at the memory side plus lines held plus credit pulses in flight equal the page-buffer size
     - invariant outside reset
   * - lines outstanding at the top equal lines in flight plus lines held plus ``pb_free`` pulses in flight
     - invariant outside reset
   * - an idle column has no line in flight, held or outstanding
     - invariant outside reset
   * - from every state the stream can still be stopped and drained to idle
     - liveness
   * - no state without an enabled rule
     - deadlock check of the verifier

The liveness check is run from two start states, one with a reset still to come and one without.
A deadlock before the reset would otherwise be hidden by the path through the reset.

What it leaves out
~~~~~~~~~~~~~~~~~~

The second column and the round-robin arbitration, the request skid buffer (a request is taken at
once while the memory side is out of reset), the stream length, the decoder (the lane releases the
next line whenever it holds it), the APB command handshake and the stop on a sticky error are not
in the model. Latencies are not modeled as numbers. Every pulse and message can take any time, which
covers every fixed latency.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* The memory side sends a return only while it holds a credit, and the credit is spent even when
  the return is dropped during a reset. Full credits after the reset make up for it.
* A release while the top is in reset sends no pulse, because the top's port registers are held
  in reset.
* The model counts a return on a tag that was never requested as an error, using the top's
  request pointer. The lane alone sees only a return on a tag that it holds. A line that was never
  requested lands on a free page-buffer line and looks valid, and the lane finds the fault only when
  the real line for that tag comes back. The specification must either give the lane the count of
  lines requested, so that it can reject such a return, or define error TAG as a return on a held
  tag only.

What it found
~~~~~~~~~~~~~

**Idle before the last credit pulse.** The first version raised idle when no line was outstanding
at the top, which is when the last ``pb_free`` has arrived. The ``mrsp_credit`` pulse of the same
release takes a different path, through the south strip, and can still be in flight. Trace: START,
one line requested and returned, STOP, the lane releases the line, ``pb_free`` reaches the top and
the top goes idle. Software resets the core alone, which clears the credit registers. The memory
side keeps running with 3 credits of 4 for good, and the credit invariant fails. In the design the
column would then stall as soon as 127 lines are held and the missing one needs the lost credit.
Rule for the specification: STATUS.IDLE is set only when no line is outstanding and no
``mrsp_credit`` pulse is left in the block, that is, once the credit path from the lane to the south
pins has had time to empty after the last release. ``FAULT_IDLE_BEFORE_CREDIT`` brings the first
version back.

**Reset shorter than its path.** With ``FAULT_SHORT_RESET``, ``rst_n`` may rise before the top and
the lane have seen it. Trace: START, one line requested, ``rst_n`` falls, the memory side resets and
drops the line, ``rst_n`` rises. The top still counts the line outstanding and waits for it. This
confirms the rule that ``rst_n`` stays low until every part of the core domain, the lanes at the
end of the reset pipeline included, has entered reset, and the minimum reset length in the
specification, section Resets, comes from that path.

The other three faults are the cases that the design review found for a core reset in mid-traffic,
and the model shows that each part of the fix is needed.

.. list-table:: Reset faults
   :header-rows: 1

   * - fault
     - trace
     - check that fails
   * - ``FAULT_KEEP_CREDITS`` (memory side keeps its credits over reset)
     - one line requested and returned, reset with the memory side; the lane drops the held line
       but the memory side stays one credit short
     - credits conserved
   * - ``FAULT_KEEP_IN_FLIGHT`` (memory side keeps lines in flight over reset)
     - one line requested, reset; the old line is still in flight into an idle column and would
       arrive on tag 0 of the next stream
     - idle column has nothing in flight
   * - ``FAULT_RESET_IN_TRAFFIC`` (core alone reset without STOP and idle)
     - one line requested, core alone reset while the memory side runs; same state as above
     - idle column has nothing in flight

Slot pipeline
-------------

What it covers
~~~~~~~~~~~~~~

One Murphi rule is one clock cycle of the top and two lanes, with the inputs of the cycle as rule
parameters: the batch that the scan engine offers (none, 1 or 2 rows), ``tup_ready``, and for each
lane whether its cursor finds its lines in the page buffer. Slot ``s`` is in bank ``s mod 2`` at
address ``s / 2``. Every slot carries the kind and lap of what it holds in each lane (row ID or
value), and is undefined from its retire read until it is written again.

The model follows the specification's cycles. Cycle numbers below count from the cycle in which a
register holds its value.

.. list-table:: Pipeline of the model
   :header-rows: 1

   * - step
     - cycle
   * - admission register in the top holds the batch and its first slot
     - a
   * - ``rin`` register of lane ``l`` holds the batch
     - a + 1 + l
   * - batch in the staging buffer of lane ``l``, earliest row-ID write
     - a + 2 + l
   * - cursor resolves up to M prefetched row IDs
     - c
   * - value write (first on the write port), ``done_count`` register loaded at its edge
     - c + 1
   * - top adds ``done_count`` to the completion pointer of the column
     - c + 2
   * - retire decision register holds the head slot
     - d
   * - ``ret_slot`` register of every lane holds it, read port taken (first priority), read edge at the end
     - d + 1
   * - slot counts free and may be given to a new batch
     - d + 2

Row IDs are written from the oldest staged batch into the banks that the value write leaves free.
A staged batch leaves staging and sends ``adm_credit`` in the cycle in which its last row ID is
written. The prefetch buffer holds the next 2M slots after the cursor with a valid bit each, and
fills from any bank that the retire read leaves free, lowest slot first, with slots below the
written pointer only. The written pointer is the first slot whose row ID is not yet in the slice,
as it stood at the start of the cycle. The top admits a batch when every lane has a staging credit
and the batch fits below the free pointer plus the window.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - kind
   * - a slot is given to a new batch only after its retire read has completed in every lane
     - assertion at admission
   * - a row ID is never written into a slot that is still in use
     - assertion on write
   * - a value is written over the row ID of its own row
     - assertion on write
   * - the prefetch reads the row ID of the slot's own row
     - assertion on read
   * - the retire read returns the value of the slot's own row, in slot order
     - assertion on read
   * - never a read and a write of one bank address in one cycle
     - assertion per bank
   * - two value writes never need one bank, staging never overflows, at most one ``adm_credit`` a cycle
     - assertions
   * - the completion pointer never passes the admission pointer
     - invariant
   * - from every state a tuple can still be retired
     - liveness

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has 2 lanes instead of 8, 2 banks, 4 slots instead of 512, M = 2, 2 staging entries
instead of 4, and batches of 1 or 2 rows. The decoder and the line queue are reduced to one input
bit per lane that lets the cursor resolve or not, and the unpacker to one stage. Inactive columns,
errors, STOP, ``cfg_start`` and resets are not in it. The output FIFO and the return path after the
lane's read are reduced to ``tup_ready``, which allows or holds the retire decision, and the order
of tuples is checked at the lanes' retire reads. The liveness check says that progress is always
possible, not that every fair run makes progress, and it says nothing about rates. The catch-up
rates of the design review (R2, R3) are left to the throughput testbench cases.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* A batch goes from ``rin`` into staging at the end of its ``rin`` cycle, and a row ID is written
  from staging at the earliest one cycle later. There is no bypass from ``rin`` to the slice.
* The written pointer stops at the first unwritten row of the oldest staged batch, or at the end
  of the last batch received when staging is empty.
* The prefetch takes, for each bank free of the retire read, the lowest slot in its window that is
  not yet prefetched and lies below the written pointer. The cursor resolves only the leading
  valid entries.
* A batch's slots may be split over several cycles of row-ID writes.

What it found
~~~~~~~~~~~~~

**Two batches done in one cycle.** When row IDs may be written from any staged batch, two
batches can finish together, and the one-bit ``adm_credit`` would lose a credit. Trace: a batch of
1 row (slot 0), then a batch of 2 (slots 1 and 2) and a batch of 1 (slot 3) back to back. While
lane 0 writes the value of slot 0 into bank 0, the batch of slots 1 and 2 writes only slot 1 into
bank 1. In the next cycle slot 2 goes into bank 0 and slot 3 into bank 1, and both staged batches
finish. Rule for the specification: row IDs are written only from the oldest staged batch, so at
most one batch finishes a cycle and ``adm_credit`` stays a single pulse. ``FAULT_ANY_BATCH_WRITE``
shows the trace.

**Reuse margin.** Counting the retire decision register as cycle 0, the retire read edge in every
lane is at the end of cycle 1, so a slot may be given to a new batch from cycle 2 on. With one cycle
less (``FAULT_EARLY_REUSE``), the trace fills the window, retires slot 0 with ``tup_ready`` high for
one cycle, and admits a batch of 2 into slots 3 and 0 in the cycle of lane 0's retire read of slot 0.
Rule for the specification: the top may count a slot free 2 cycles after its retire decision
register at the earliest, the same for every lane because every lane registers ``ret_slot`` one cycle
after the decision. The RTL counts it free after 3 cycles, one more than the least safe margin, so its
usable window is 512 slots less 3 and less one batch of 8, or 501 slots. Note that the first
row-ID write of a reused slot still comes 4 cycles after its retire read in lane 0, and later in
the other lanes, so the rule has slack of its own.

**Prefetch of a slot written in the same cycle.** With ``FAULT_SAME_CYCLE_PREFETCH`` the prefetch
uses a written pointer that already counts this cycle's row-ID writes. Trace: a batch of 1 row is
admitted, and in the cycle in which lane 0 writes its row ID the prefetch reads the same address,
which the per-bank check reports after 4 cycles. Rule for the specification: the prefetch reads only
slots below the written pointer as registered at the previous clock edge.

Fault runs
----------

Each fault below is a constant in its model, and each run ends with a counterexample. The number
of states explored before the error varies from run to run, because the verifier uses two
threads.

.. list-table:: Fault runs
   :header-rows: 1

   * - command
     - check that fails
   * - ``make model-return_link FAULT=IDLE_BEFORE_CREDIT``
     - credits conserved
   * - ``make model-return_link FAULT=SHORT_RESET``
     - outstanding lines accounted
   * - ``make model-return_link FAULT=KEEP_CREDITS``
     - credits conserved
   * - ``make model-return_link FAULT=KEEP_IN_FLIGHT``
     - idle means nothing in flight
   * - ``make model-return_link FAULT=RESET_IN_TRAFFIC``
     - idle means nothing in flight
   * - ``make model-slot_pipeline FAULT=EARLY_REUSE``
     - slot given to a new batch before its retire read in every lane
   * - ``make model-slot_pipeline FAULT=ANY_BATCH_WRITE``
     - two batches finished in one cycle
   * - ``make model-slot_pipeline FAULT=SAME_CYCLE_PREFETCH``
     - read and write of one address in one cycle

Testbench cases
---------------

Each counterexample is a directed case for the top-level testbench, with a credit-counting memory
model that checks after every reset that it holds 128 credits per column and no line in flight:

* STOP, wait for IDLE, reset the core alone while the memory model keeps running, START again and
  request all 128 lines of a column (idle before the last credit pulse).
* Core reset at the minimum length in mid-traffic with the memory model reset too, with lines
  held, lines in flight and credit pulses in flight (reset faults).
* A batch of 1 row, then batches of 8 and 1 back to back while one column's value writes keep a
  macro busy, checking that admission goes on and no staging credit is lost (two batches done in
  one cycle).
* A full window with ``tup_ready`` pulsed for one cycle and a batch offered in every cycle,
  checking that no slot is admitted before the retire read of every lane (reuse margin).
* A single-row batch into an empty window with the cursor ready, so that the prefetch wants the row
  in the cycle after its write (prefetch of a slot written in the same cycle). The RTL assertion on
  a read and a write of one macro address covers it.
