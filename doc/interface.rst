=====================
Bonette-TRU interface
=====================

Bonette-TRU takes batches of sorted row IDs on its west edge and gives one
tuple per row on its east edge, in the order the rows came in. Between the
two, it reads up to eight column streams from memory over a request channel
and eight return channels on its south edge. Software configures it over APB
on the north edge and starts and stops each stream with a command.

Every port except APB, ``pclk`` and ``presetn`` belongs to the core clock
``clk``. A cycle means a ``clk`` cycle. On a valid and ready pair, a transfer
happens at a rising edge of ``clk`` where both are high. Bit 0 of a field is
its least significant bit, and lane or column c of a wide port takes the
c-th slice from bit 0 upward.

Top-level ports
===============

The budget is the part of the cycle spent outside the block, given as input
and output delay at the slow corner. The scan ports have 40% of the period in
``func``, and in ``shift`` every port has 40% of the period.

.. list-table::
   :header-rows: 1
   :widths: 15 8 7 8 12 50

   * - Port
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - north
     - clock
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - north
     - asynchronous
     - Core reset, active low
   * - ``pclk``
     - 1
     - in
     - north
     - clock
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - north
     - asynchronous
     - APB reset, active low
   * - ``scan_en``
     - 1
     - in
     - north
     - 40%
     - Scan enable, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - 36
     - in
     - north
     - 40%
     - Scan chain inputs
   * - ``scan_out``
     - 36
     - out
     - north
     - 40%
     - Scan chain outputs
   * - ``rid_valid``
     - 1
     - in
     - west
     - 250 ps
     - A batch of row IDs is offered
   * - ``rid_ready``
     - 1
     - out
     - west
     - 250 ps
     - The block accepts a batch
   * - ``rid_count``
     - 4
     - in
     - west
     - 250 ps
     - Number of leading valid row IDs, 1 to 8
   * - ``rid_row``
     - 320
     - in
     - west
     - 250 ps
     - Row ID i at bits [40i+39:40i]
   * - ``mreq_valid``
     - 1
     - out
     - south
     - 390 ps
     - A memory request is offered
   * - ``mreq_ready``
     - 1
     - in
     - south
     - 390 ps
     - The memory side accepts the request
   * - ``mreq_col``
     - 3
     - out
     - south
     - 390 ps
     - Column of the request
   * - ``mreq_addr``
     - 32
     - out
     - south
     - 390 ps
     - Line address of the first line (byte address / 64)
   * - ``mreq_lines``
     - 4
     - out
     - south
     - 390 ps
     - Number of lines minus one
   * - ``mreq_tag``
     - 7
     - out
     - south
     - 390 ps
     - Tag of the first line
   * - ``mrsp_valid``
     - 8
     - in
     - south
     - 390 ps
     - A return line, one bit per column
   * - ``mrsp_tag``
     - 56
     - in
     - south
     - 390 ps
     - Column c's tag at bits [7c+6:7c]
   * - ``mrsp_data``
     - 4096
     - in
     - south
     - 390 ps
     - Column c's line at bits [512c+511:512c]
   * - ``mrsp_credit``
     - 8
     - out
     - south
     - 390 ps
     - One credit back to the memory side, one bit per column
   * - ``tup_valid``
     - 1
     - out
     - east
     - 285 ps
     - A tuple is offered
   * - ``tup_ready``
     - 1
     - in
     - east
     - 285 ps
     - The join unit accepts the tuple
   * - ``tup_data``
     - 512
     - out
     - east
     - 285 ps
     - Column c's value at bits [64c+63:64c]
   * - ``tup_slot``
     - 9
     - out
     - east
     - 285 ps
     - Slot the row was given
   * - ``paddr``
     - 12
     - in
     - north
     - 4 ns
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - north
     - 4 ns
     - APB control
   * - ``pwdata``
     - 32
     - in
     - north
     - 4 ns
     - APB write data
   * - ``prdata``
     - 32
     - out
     - north
     - 4 ns
     - APB read data
   * - ``pready``
     - 1
     - out
     - north
     - 4 ns
     - APB transfer complete
   * - ``pslverr``
     - 1
     - out
     - north
     - 4 ns
     - APB error response

The APB budgets are on ``pclk``, all others on ``clk``.

Row-ID input
============

A batch carries ``rid_count`` row IDs in its leading entries. Entries at or
above the count are ignored, and absent entries take no slot. A count of 0 or
above 8 sets error COUNT, and the batch is dropped.

Row IDs must not decrease, within a batch and from one batch to the next
within a stream. A stream runs from one START to the next. Equal row IDs are
allowed, and each copy gives its own tuple. A row ID below the one before it
sets error ORDER, and its whole batch is dropped. A batch that completes a
transfer without either error is admitted, unless an earlier error has closed
admission (section Errors).

``rid_ready`` is low while the core is in reset, whenever the stream is not
RUNNING (this includes STOPPING), after any error, and while admission has no
room. Room means a free staging entry in every lane and, because
``rid_ready`` is a register, window slots for the batch that may already be
on its way plus a full next batch.

A batch is taken only at a transfer, so ``rid_valid`` may fall, and the
batch may change, before a transfer.

Each admitted row gets the next slot of the 512-slot window. The first row
admitted after START gets slot 0, and slots wrap from 511 to 0.

For example, take a first batch after START of three rows (1000, 1000 and
1005) and a second of two rows (1005 and 1200). The rows get slots 0 to 4, and
the block emits five tuples, for rows 1000, 1000, 1005, 1005 and 1200.

Tuple output
============

The block emits one tuple for every admitted row, in admission order.
``tup_data`` holds the row's value in each active column, zero-extended to
64 bits, and 0 for every column not in ``COLUMN_MASK``. ``tup_slot`` is the
slot the row was given. ``tup_valid``, ``tup_data`` and ``tup_slot`` stay
stable until the tuple is accepted, and a tuple can be accepted in every
cycle. ``tup_valid`` is low in reset.

With ``COLUMN_MASK`` = 0, every admitted row gives one all-zero tuple and no
request is made.

Memory request
==============

The block reads column c's stream as ``COL_LENGTH`` lines starting at line
address ``COL_BASE``. Stream line j is at line address ``COL_BASE`` + j and
always uses tag j mod 128. A request asks for one to sixteen consecutive
lines of one column.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value
   * - ``mreq_col``
     - Column c
   * - ``mreq_addr``
     - ``COL_BASE`` + j for the first line j of the request
   * - ``mreq_tag``
     - j mod 128. The lines of the request have consecutive tags from here.
   * - ``mreq_lines``
     - Number of lines minus one, so 0 asks for one line and 15 for sixteen

A request's tags never cross a multiple of 16, so they never wrap from 127 to
0. Within a column, requests follow stream order and never pass
``COL_LENGTH``. The block requests a line only into a free page-buffer line,
so the lines requested and not yet released never exceed 128 per column.
From START the top requests each active column's stream into every free
page-buffer line, whether or not rows are waiting. Active columns are served
round-robin. ``mreq_valid`` and the request fields
hold until the request is accepted. ``mreq_valid`` is low in reset.
``mreq_addr`` wraps modulo 2\ :sup:`32`.

An active column with ``COL_LENGTH`` = 0 requests nothing, and its first
requested row sets BEYOND.

For example, column 2 with ``COL_BASE`` = 0x0010_0000 and ``COL_LENGTH`` = 40
can be read with three requests: address 0x0010_0000 with tag 0 and
``mreq_lines`` 15, then 0x0010_0010 with tag 16 and 15, then 0x0010_0020
with tag 32 and 7. Shorter runs are legal as long as they keep to the rules
above. Stream line 130 of a longer stream uses tag 2, so it is requested only
after stream line 2 has been released.

Memory return
=============

Each column has its own return channel (``mrsp_valid[c]``, its tag and its
line) and no ready signal, because the page buffer always has room. The lines
of a request may return in any order and may interleave with other requests.

The return link runs on credits. After a core reset the memory side holds 128
credits per column. It spends one for each return and gets one back in each
cycle that ``mrsp_credit[c]`` is high. The block pulses ``mrsp_credit[c]``
once for each released line. The memory side must reset its credits and drop
its lines in flight whenever ``rst_n`` is low.

A tag is outstanding from its request until its return. A return on a tag
that is not outstanding sets error TAG. The block checks this in two places:

* The top counts, per column and modulo 256, the lines sent on the request
  port and the lines released. Lines are released in tag order, so the legal
  tags lie between the two counts. A return outside that range sets TAG.
  This covers a tag that is not requested and a return for a column not in
  ``COLUMN_MASK``.
* The lane sets TAG for a return on a page-buffer line that it already
  holds, or that it released in the two cycles before (the top counts a
  release two cycles after the lane). That return is dropped and the held
  line is kept. A dropped return is never released, so it returns no
  credit.

Note that a return on a tag that lies inside the range, whose own line has
not come back yet, is taken as that line. The fault is found only when the
real line arrives, and the wrong line may be decoded before then.

Returns during a core reset are dropped, as the section Resets describes.

APB
===

The register file is an APB3 slave on ``pclk``. Outside APB reset it has no
wait states, so ``pready`` is 1 for every access. ``prdata`` and ``pslverr``
are registered from ``paddr`` in the setup phase. After an APB reset,
``pready`` is 0 until the first status copy has arrived (section Resets).

The decode uses the word address, and ``paddr[1:0]`` is ignored. Bits not
listed in a register read 0, and writes to them are ignored.

``pslverr`` is 1 for an access to an unmapped address, a write to a read-only
register, a rejected command, and a write to ``CTRL`` or a ``COL_*`` register
while ``CMD_BUSY`` is 1. None of these accesses changes a register. A read of
an unmapped address returns 0.

Storage format
==============

A column stream is ``COL_LENGTH`` consecutive 512-bit lines in memory. Bit 0
of a line is the least significant bit of its first byte. Each column has one
value width W of 8, 16, 32 or 64 bits, and W divides 512, so no value crosses
a line. The stream's first row F0 is set in ``COL_FIRST_LO`` and
``COL_FIRST_HI``.

A stream is a sequence of pages, back to back, and each page starts on a line
boundary. Page p covers rows Fp to Fp + N - 1, and the next page starts at
row Fp + N.

.. list-table:: Page header line
   :header-rows: 1
   :widths: 18 16 66

   * - Bits
     - Field
     - Rule
   * - [7:0]
     - Magic
     - 0x50 ('P')
   * - [23:8]
     - Rows N
     - 1 to 65,535
   * - [39:24]
     - Lines L
     - Lines of the page including this header, 2 to 65,535
   * - [511:40]
     - Reserved
     - Ignored

After the header come runs, each starting on a line boundary, until they
cover the page's N rows.

.. list-table:: Run header line
   :header-rows: 1
   :widths: 18 16 66

   * - Bits
     - Field
     - Rule
   * - [7:0]
     - Kind
     - 0x52 ('R') for a repeat run, 0x4C ('L') for a literal run
   * - [23:8]
     - Rows n
     - 1 to 65,535
   * - [63:24]
     - Reserved
     - Ignored
   * - [127:64]
     - Repeat value
     - Repeat run only, ignored in a literal run. The value is bits
       [64+W-1:64], zero-extended to 64 bits. The other bits are ignored.
   * - [511:128]
     - Reserved
     - Ignored

A repeat run is its header line alone, and every row of the run takes the
repeat value. A literal run is its header line followed by
D = ceil(n W / 512) data lines. Value i of the run, counted from 0, lies in
data line floor(i W / 512) at bits [b+W-1:b], where b = (i W) mod 512. It is
zero-extended to 64 bits. Bits after the last value are ignored.

Worked example
--------------

Take W = 16 and F0 = 1000, with a first page of 100 rows in 5 lines.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Line
     - Content
     - Bits [39:0] and meaning
   * - 0
     - Page header
     - 0x00_0500_6450. Magic 0x50, N = 100, L = 5, rows 1000 to 1099
   * - 1
     - Repeat run
     - 0x00_0000_3C52 with bits [79:64] = 7. Rows 1000 to 1059 take 7
   * - 2
     - Literal run header
     - 0x00_0000_284C. n = 40, rows 1060 to 1099
   * - 3
     - Literal data
     - Values 0 to 31, value i at bits [16i+15:16i]
   * - 4
     - Literal data
     - Values 32 to 39 in bits [127:0], the rest ignored

The literal run holds 40 values of 16 bits, 640 bits in all, so D = 2. The
next page starts at line 5 with row 1100.

To find row 1095, note that it lies in page 0 at offset 95. The repeat run
covers offsets 0 to 59, so the row is value i = 35 of the literal run.
35 x 16 = 560, so the value is in data line 1 (stream line 4) at bit
560 mod 512 = 48, that is bits [63:48].

Malformed streams
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Error
     - Cases
   * - PAGE
     - Magic not 0x50. N = 0. L below 2. A run that ends past row N of its
       page. A run whose lines end past line L of its page. Runs that cover
       N rows while the page's line count is not exactly L. A page whose L
       lines end past ``COL_LENGTH``.
   * - RUN
     - Kind neither 'R' nor 'L'. n = 0.
   * - BEYOND
     - A requested row below F0. A requested row in no page, found when the
       decoder reaches the end of the stream's ``COL_LENGTH`` lines with the
       row unresolved.

A page that holds no requested row is skipped without parsing its runs, so
faults inside its runs are not seen. A page header is checked when the
decoder reaches it, which for every page after the first needs a requested
row past the page before, so faults in pages after the last requested row's
page are not seen. Likewise, a run's faults are seen only once a requested row
lies in or past the run, and runs that end short of line L only once one lies
past the page.

Registers
=========

Registers are 32 bits wide at word-aligned byte offsets. Column c's block
starts at 0x100 + 0x20 c, for c from 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5452_5501
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [15:8] ``COLUMN_MASK``
   * - 0x008
     - ``CMD``
     - WO
     - reads 0
     - [0] ``START``, [1] ``STOP``, each acting on a write of 1
   * - 0x00C
     - ``STATUS``
     - RO
     - copy
     - Stream state and flags, see below
   * - 0x010
     - ``ERROR``
     - RO
     - copy
     - Sticky errors, see below
   * - 0x014
     - ``TUPLES``
     - RO
     - copy
     - Tuples accepted on the tuple port since START, wrapping at 2\ :sup:`32`
   * - 0x018
     - ``BATCHES``
     - RO
     - copy
     - Batches admitted since START, wrapping at 2\ :sup:`32`
   * - 0x100 + 0x20 c
     - ``COL_BASE``
     - RW
     - 0
     - Line address of the column stream
   * - 0x104 + 0x20 c
     - ``COL_LENGTH``
     - RW
     - 0
     - Stream length in lines
   * - 0x108 + 0x20 c
     - ``COL_FIRST_LO``
     - RW
     - 0
     - First row F0, bits [31:0]
   * - 0x10C + 0x20 c
     - ``COL_FIRST_HI``
     - RW
     - 0
     - [7:0] first row F0, bits [39:32]
   * - 0x110 + 0x20 c
     - ``COL_WIDTH``
     - RW
     - 0
     - [1:0] width code, W = 8 << code (0 for 8 bits up to 3 for 64 bits)

Bit c of ``COLUMN_MASK`` makes column c active. The registers marked copy
hold copies of the core's state, which a handshake refreshes about every 7
``pclk`` cycles. They lag the core by at most 32 ``pclk`` cycles (320 ns). A
copy keeps its value through an APB reset.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``RUNNING``
     - The stream runs and admits batches
   * - 1
     - ``STOPPING``
     - STOP was taken and the stream is draining
   * - 2
     - ``IDLE``
     - No stream runs and no line is outstanding
   * - 3
     - ``CMD_BUSY``
     - A command is pending. Not a copy.
   * - 4
     - ``CORE_RESET``
     - The top's units are in reset. Not a copy, but seen through a ``pclk``
       synchronizer.
   * - 5
     - ``ERROR``
     - OR of the ``ERROR`` bits

.. list-table:: ERROR
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set by
   * - 0
     - ``PAGE``
     - A malformed page
   * - 1
     - ``RUN``
     - A malformed run
   * - 2
     - ``BEYOND``
     - A row beyond the stream
   * - 3
     - ``TAG``
     - A return on a tag that is not outstanding
   * - 4
     - ``ORDER``
     - A row ID below the one before it
   * - 5
     - ``COUNT``
     - ``rid_count`` of 0 or above 8
   * - [15:8]
     - column flags
     - Bit 8 + c is set when column c had PAGE, RUN, BEYOND or TAG

Commands and stream life cycle
==============================

The core is in one of three states, which ``STATUS`` shows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - State
     - Ports
     - Requests
     - Left by
   * - IDLE
     - ``rid_ready`` low
     - None
     - START
   * - RUNNING
     - ``rid_ready`` high while there is room
     - Yes
     - STOP
   * - STOPPING
     - ``rid_ready`` low
     - Until every admitted row has been emitted
     - Every line in flight released, then IDLE

A core reset leaves the core IDLE. A write to ``CMD`` sends a command to the
core and sets ``CMD_BUSY``, which clears once the core has taken the command,
at most 5 ``pclk`` cycles after the write completes. This holds whenever four
``clk`` cycles fit in a ``pclk`` cycle, as at 1.4 GHz and 100 MHz, because the
acknowledge then always meets the second flop of its synchronizer two
``pclk`` edges after the request. A ``CMD`` write is accepted only
while ``CMD_BUSY`` is 0 and ``CORE_RESET`` is 0. Otherwise it has no effect
and gets ``pslverr``.

The core acts on the command by its state. A write with both bits set acts
as START when the core is IDLE and as STOP when it is RUNNING. A write of 0
is accepted, sets ``CMD_BUSY`` like any command, and has no other effect.

START
   Taken only when ``ENABLE`` is 1, the core is IDLE and ``ERROR`` is clear.
   Otherwise it is ignored, and ``CMD_BUSY`` still clears. The core copies
   ``CTRL`` and every ``COL_*`` register, clears the window, the counters and
   each lane's stream state, and goes RUNNING.

STOP
   Taken only when RUNNING, and ignored otherwise. The core goes STOPPING and
   admission ends at once. Requests go on until every admitted row has been
   emitted. Then no new request is made, and up to two that wait in the
   south strip are still offered and must be accepted. Every line still in
   flight is received and released, and the core goes IDLE. IDLE rises at
   least 4 cycles after the credit pulse of the last released line has left
   the block, so a core reset right after IDLE loses no credit. It rises at
   most 33 cycles after the latest of that credit pulse, the acceptance of
   the last tuple and the core taking STOP. ``STATUS.IDLE`` shows it through
   the status copy. A stream is normally ended with STOP after its last batch.

Writes to ``CTRL`` and the ``COL_*`` registers while a stream runs take
effect at the next START.

A stream from software's side:

#. Write ``COL_BASE``, ``COL_LENGTH``, ``COL_FIRST_LO``, ``COL_FIRST_HI`` and
   ``COL_WIDTH`` of each active column, then ``CTRL`` with ``ENABLE`` and the
   mask.
#. Write ``CMD.START`` and wait for ``CMD_BUSY`` to read 0.
#. Send the batches and take the tuples.
#. After the last batch, write ``CMD.STOP``, wait for ``CMD_BUSY`` to read 0,
   and then wait for ``IDLE``.

Note that the state bits of ``STATUS`` are a lagging copy. A read within 32
``pclk`` cycles after ``CMD_BUSY`` clears may still show the state from
before the command, so an ``IDLE`` read only counts after that time.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Error
     - Found by
     - What happens to the item
   * - PAGE
     - Column c's lane
     - Sets column flag c
   * - RUN
     - Column c's lane
     - Sets column flag c
   * - BEYOND
     - Column c's lane
     - Sets column flag c
   * - TAG
     - The top's return check, or column c's lane for a second return on a
       held tag or on a tag released in the two cycles before
     - Sets column flag c. The lane drops a second return, and a return
       flagged by the top still reaches the lane.
   * - ORDER
     - Admission
     - The batch is dropped
   * - COUNT
     - Admission
     - The batch is dropped

An error bit is sticky until a core reset, and START does not clear it. On
any error the core stops admitting (``rid_ready`` low) and stops making
requests. Up to two requests that wait in the south strip are still offered
on ``mreq_*`` after the error, and the memory side must accept them. The core
goes on retiring the slots that are complete in every active column and
emitting them. A slot that is not complete when the error is found never
completes. Rows that a lane resolves before it finds a PAGE or RUN fault
carry the values their runs give, and no later row of that column
completes. The lanes then release returned lines in tag order without
decoding them. A line that the memory side cannot send, because a dropped or
stray return took its credit, holds back the lines after it until the core
reset, and STOP then does not bring the core to IDLE. The stream waits for a
core reset. Because tuples leave in admission order, the tuples
of a stream with an error are a prefix of its admitted rows.

The error takes a few cycles to close admission and requests. Counted from
the cycle in which the faulty batch completes its transfer (COUNT, ORDER),
the return is on ``mrsp_*`` (TAG found by the top) or the lane's error
reaches its pins (the others), it goes as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Event
     - COUNT, ORDER
     - TAG (top)
     - Lane errors
   * - Last cycle with a new grant
     - 4
     - 4
     - 3
   * - ``rid_ready`` low from
     - 3
     - 7
     - 6
   * - Transfers that are dropped
     - 1 and 2
     - 5 and 6
     - 4 and 5

A granted request reaches ``mreq_*`` two cycles after its grant. Batches
that complete a transfer in the two cycles before ``rid_ready`` falls are
dropped and are not counted in ``BATCHES``, and every earlier batch is
admitted.

``STATUS`` goes on showing the stream state after an error. STOP is still
taken while RUNNING, but the core reaches IDLE only if every admitted row has
been emitted, which a slot left incomplete prevents. No status says that
every line in flight has returned, so a core reset after an error must reset
the memory side as well.

A return flagged by the top's check may be decoded by the lane in the few
cycles before the error reaches it, so tuples emitted after a TAG error may
hold wrong values.

Stray return on the next tag
----------------------------

A stray return is one on a tag that is not outstanding. When it lands on the
tag that an active column reads next, the lane cannot tell it from the line
it waits for and takes it as its next stream line. This can happen whenever
nothing is outstanding on the column, for example before its first request
has left the block or after it has read its whole stream. The outcome is the
same in each case:

* The top's return check sets TAG and column flag c, and the block stops
  admitting and requesting as after any error.
* The lane releases the line in tag order, and ``mrsp_credit[c]`` pulses once
  for it within 16 cycles of the return. This gives back the credit that the
  memory side spent on it.
* The top does not count this release against the column's requests, so its
  count of lines outstanding never goes below zero. If every admitted row
  has already been emitted, STOP still brings the core to IDLE with no line
  in flight.
* The lane may decode the line before the error reaches it. Column c may
  then also set PAGE, RUN or BEYOND, and tuples emitted after the error may
  hold wrong values in column c. The other columns set no flag and keep
  their values.
* If the column's request for that tag was waiting in the south strip, it is
  still sent, and its line comes back after the lane has moved past the tag.
  That line is held and never released, so its credit does not come back
  before the core reset.

As after any other error, a core reset with the memory side clears it all,
and neither START nor an APB reset alone clears ``ERROR``.

Resets
======

``rst_n`` must be asserted with ``clk`` running and ``presetn`` with ``pclk``
running. Each is synchronized in its own domain by three flops, for both
assertion and release, and then acts as a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 64 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer
       (45.7 ns in ``func``)
     - The core and the lanes: window, counters, errors, page-buffer valid
       bits. The state goes IDLE, and a pending command is lost
       (``CMD_BUSY`` clears).
     - The APB registers
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - The register file (RW registers to 0)
     - The core, which runs on its copy
   * - Both
     - Each its own
     - Both of the above
     - Nothing

The two resets may overlap in any way.

Assertion passes the synchronizer too, so the ports do not go quiet at once.
From 12 ``clk`` cycles after ``rst_n`` falls, ``rid_ready``, ``tup_valid``,
``mreq_valid`` and ``mrsp_credit`` are 0 and returns are dropped. After
``rst_n`` rises, the core is held in reset for 16 more cycles past the
synchronizer, so that returns arriving just after the release still meet
lanes in reset. The top's units leave reset 21 or 22 cycles after ``rst_n``
rises, depending on the edge at which the synchronizer's first flop takes the
rise, and the lanes one cycle later. The four outputs stay 0 until then.
``STATUS.CORE_RESET`` reads 1 while the top's units are in reset. The APB
side keeps working, so registers can be read, but a ``CMD`` write gets
``pslverr``.

The APB ports are quiet from 4 ``pclk`` cycles after ``presetn`` falls.
``pready`` is 0 from then on, and rises 8 or 9 ``pclk`` edges after
``presetn`` rises, once the first status copy has arrived.

First access after each reset:

* After ``presetn``, the first APB access after ``pready`` rises is served
  normally.
* After ``rst_n``, START is accepted once ``CORE_RESET`` reads 0, and the
  first row-ID batch once ``rid_ready`` rises after START. The memory side
  starts again with 128 credits per column.

A command in flight between the clocks when a reset comes:

* A core reset loses it, and ``CMD_BUSY`` clears.
* An APB reset lets it be taken once or lost, never taken twice. If taken, it
  uses the configuration written before the reset. Both outcomes are correct.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Resource
     - Requests that meet
     - Outcome
   * - Slice macro read port
     - Retire read and row-ID prefetch in the same macro
     - The retire read goes first. The prefetch reads from another macro
       that cycle.
   * - Slice macro write port
     - Value write and row-ID write in the same macro
     - The value write goes first and the row-ID write waits in staging.
       They never meet on one address, because a slot's row ID is written
       before its value.
   * - Slice macro address
     - A read and a write of one address in one cycle
     - Never happens. A row ID is prefetched only after the cycle in which
       it was written, and a slot is retired only after its value write.
       The RTL asserts it.
   * - Page-buffer line
     - A return and the line read of the same tag
     - A line is read only after the cycle that wrote it, and it is
       released when read. The top requests the tag again only after the
       release, so a return that meets the read of its line is not
       outstanding and sets TAG.
   * - Page-buffer line
     - A second return on a tag already held
     - The return is dropped and the held line stays unchanged. TAG is set
       with the column flag.
   * - Head slot
     - Retire and value write
     - Completion first. A lane reports a slot on ``done_count`` after its
       value write, and the top retires a slot only after every active
       column has reported it, so ``ret_data`` is always the written value.
   * - Window slot
     - Admission and slot reuse
     - A slot counts free 3 cycles after its retire decision, which covers
       the retire read in every lane. The new row ID is written after every
       lane has read the old value.
   * - Row-ID port
     - STOP and batches on the port
     - Every batch that completes a transfer before ``rid_ready`` falls is
       admitted, unless it has or follows a COUNT or ORDER error, and is
       emitted before the core goes IDLE.
   * - ``CTRL`` and ``COL_*``
     - APB write while a stream runs
     - Accepted, and takes effect at the next START. While ``CMD_BUSY`` is
       1 the write gets ``pslverr`` and has no effect.
   * - ``CMD``
     - A command while another is pending
     - ``pslverr``, no effect
   * - ``CMD``
     - START and STOP in one write
     - Acts by state, as the section Commands and stream life cycle
       describes
   * - Command handshake
     - A reset during the handshake
     - As in the section Resets
   * - Return credits
     - A return and a credit pulse on one column in one cycle
     - The order is free. The memory side counts both.
   * - Return channels
     - Returns on several columns in one cycle
     - The order is free. Each goes to its own lane.

Scan
====

There are 36 scan chains. Chains 4i to 4i + 3 run through lane i, and chains
32 to 35 through the top. Chain 35 holds the APB flops and is shifted by
``pclk``, so its ports count from ``pclk``. Every other chain is shifted by
``clk``. The three flops of each reset synchronizer are on no chain. In the
RTL the scan outputs are tied low and the inputs unread, because the chains
are stitched after placement.

Open points
===========

* Lines after the last page of a stream and before ``COL_LENGTH`` are not
  defined. Until they are, software should set ``COL_LENGTH`` to exactly
  the lines of the stream's pages.

Appendix: partition interface
=============================

Each lane (``tru_lane``) owns one column. All its ports are registered inside
the lane.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 60

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, from the lane's H-tree tap
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronous reset from the top's reset pipeline, active low,
       registered in the lane first
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan enable
   * - ``scan_in``
     - in
     - 4
     - north
     - Scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 4
     - north
     - Scan chain outputs, 0 in the RTL
   * - ``rin_valid``
     - in
     - 1
     - west
     - A batch arrives
   * - ``rin_slot``
     - in
     - 9
     - west
     - Slot of the batch's first row
   * - ``rin_count``
     - in
     - 4
     - west
     - Row IDs in the batch, 1 to 8
   * - ``rin_row``
     - in
     - 320
     - west
     - Row ID i at bits [40i+39:40i]
   * - ``rout_valid``, ``rout_slot``, ``rout_count``, ``rout_row``
     - out
     - as ``rin_*``
     - east
     - The same batch one cycle later, driven from the ``rin_*`` register
   * - ``adm_credit``
     - out
     - 1
     - north
     - One-cycle pulse per batch whose row IDs are all written into the
       slice, or dropped while the column is inactive
   * - ``mrsp_valid``
     - in
     - 1
     - south
     - Return line for this column
   * - ``mrsp_tag``
     - in
     - 7
     - south
     - Tag of the return line
   * - ``mrsp_data``
     - in
     - 512
     - south
     - Return line
   * - ``mrsp_credit``
     - out
     - 1
     - south
     - Pulse per released page-buffer line
   * - ``pb_free``
     - out
     - 1
     - north
     - Pulse per released page-buffer line, in the same cycle as
       ``mrsp_credit``
   * - ``done_count``
     - out
     - 4
     - north
     - Slots completed this cycle (value written), in slot order, 0 to M
   * - ``ret_valid``
     - in
     - 1
     - north
     - Retire read request
   * - ``ret_slot``
     - in
     - 9
     - north
     - Slot to read
   * - ``ret_data``
     - out
     - 64
     - north
     - Slot value
   * - ``cfg_start``
     - in
     - 1
     - north
     - One-cycle pulse that begins a new stream
   * - ``cfg_drain``
     - in
     - 1
     - north
     - Level. Release every returned line in tag order without decoding.
   * - ``cfg_active``
     - in
     - 1
     - north
     - The column is active
   * - ``cfg_width``
     - in
     - 2
     - north
     - Width code
   * - ``cfg_first_row``
     - in
     - 40
     - north
     - F0
   * - ``cfg_length``
     - in
     - 32
     - north
     - Stream length in lines
   * - ``sts_error``
     - out
     - 4
     - north
     - Sticky lane errors: [0] PAGE, [1] RUN, [2] BEYOND, [3] TAG (a second
       return on a tag already held or released in the two cycles before)

Lane rules:

* ``ret_data`` holds the value of ``ret_slot`` in the third cycle after
  ``ret_valid`` and ``ret_slot`` are presented at the pins. The cycles are the
  input register, the macro's read edge and the output register.
* ``cfg_start`` clears the lane's stream state: pointers, decoder and valid
  bits. The first batch after it gets slot 0, and the lane
  resolves slots in order from 0, modulo 512.
* Stream line j goes into page-buffer line j mod 128. The lane consumes lines
  in order from line 0 after ``cfg_start``. A line is released when it is read
  from the page buffer into the line queue, skipped or drained.
* While ``cfg_active`` is low, the lane drops batches from staging, returns
  their credits as usual and never completes a slot. It also drains its page
  buffer, so a stray return to an inactive column is released in tag order
  without being decoded, so its credit comes back only once every lower tag
  since START has been released. It sets no PAGE or RUN error in that
  lane.
* The ``cfg_*`` inputs are static while the lane runs a stream, except the
  ``cfg_start`` pulse and ``cfg_drain``.
* ``sts_error`` bits stay set until ``rst_n``.

The top keeps, for each lane, four staging credits, and for each column the
lines requested less the lines released (0 to 128, a release that no request
covers is not counted) and a completion pointer
(the sum of ``done_count``). The retire loop and the slot reuse margin are in
the specification, sections Latency budgets and Slot reuse.
