=========================
Bonette-TRU specification
=========================

Bonette-TRU is the tuple reconstruction unit of the analytics accelerator. The
scan engine hands it sorted 40-bit row IDs in batches of up to eight. For each
row, the TRU fetches the row's value from up to eight compressed columns in HBM
and gives the join unit one 512-bit tuple a cycle, in the order the rows came
in. The accelerator carries four TRUs, one per HBM3 stack. The clock follows
from the stack, whose 1,024 pins at 5.6 Gb/s give 716.8 GB/s, or eight 64-byte
lines a cycle at 1.4 GHz.

The block is built in ASAP7 as eight placed copies of one lane partition
(``tru_lane``) under a shared top (``tru``). Each lane owns one column. The top
admits row IDs, keeps the reassembly window's valid map, issues the memory
requests and assembles the tuples. Everything seen at the ports and registers,
including the storage format of a column, is in the interface specification.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Item
     - Name
     - Notes
   * - Top level
     - ``tru``
     - Sign-off configuration ``signoff/tru.toml``, design ``design.json``
   * - Partition
     - ``tru_lane``
     - Instances ``u_lane0`` to ``u_lane7``, lane 0 at the west end.
       Sign-off configuration ``signoff/tru_lane.toml``, design
       ``designs/tru_lane.json``
   * - Core clock
     - ``clk``
     - One port for both modes
   * - APB clock
     - ``pclk``
     - Asynchronous to ``clk``, used in the top only
   * - Core reset
     - ``rst_n``
     - Assertion and release synchronized in the ``clk`` domain, then
       carried to the lanes by a register pipeline
   * - APB reset
     - ``presetn``
     - Assertion and release synchronized in the ``pclk`` domain
   * - Modes
     - ``func``, ``shift``
     - In ``shift``, ``scan_en`` is 1 and both clocks run at the scan rate
   * - Sizing parameter
     - ``ROWS_PER_CYCLE`` (M)
     - In package ``tru_pkg``, see the section Sizing parameter

The lane is instantiated with no parameter override, so M lives in the package.
The sign-off limits name these levels, clocks, modes and port prefixes, so they
must not change.

Data flow
=========

A row takes two paths through the block, which meet in the lane's window slice.

The row ID enters at the west end of the top. The top admits its batch, gives
the batch consecutive slots of the 512-slot window and sends it along the
row-ID chain from lane 0 to lane 7, one hop a cycle. Each lane writes the row
IDs into its own slice of the window.

The column data comes the other way. The top requests each active column's
stream in order, the lines come back on that column's return channel into the
lane's page buffer, and the lane decodes them. Its cursor matches the row IDs
waiting in the slice against the decoded runs, and its unpacker overwrites
each row ID in the slice with the row's value. The lane then reports the slot
as complete.

Once every active column has completed the head slot, the top reads that slot
from all eight slices and sends the tuple out at the east end.

Lane units
==========

The lane's pipeline, in data-flow order:

Return input and page buffer
   A return line of 512 bits with its 7-bit tag is registered at the lane's
   south edge and written into the page buffer at line ``tag``. The page buffer
   is eight ``fakeregfile_128x64`` two-port macros of 64 bits each, together
   128 lines of 512 bits. A valid bit per line marks its arrival. The write
   port serves only returns, so a return is always accepted.

Line reader
   Lines are consumed in tag order. The line reader reads one line a cycle into
   a line queue of registers. Every line it copies into the queue is released
   from the page buffer at once, which sends one credit back to the memory side
   (``mrsp_credit``) and one release to the top (``pb_free``).

Run decoder
   The decoder walks the column's storage format in the queue: page headers,
   repeat runs and bit-packed literal runs. A page holds at most 65,535 rows,
   so every offset and run end within a page fits in 16 bits. A row beyond
   the current page is found by a compare before the cursor loop, against a
   page end one bit wider than a row ID, so that a page ending at the last
   row ID does not wrap.
   A page that holds no requested row is skipped from its header alone, in
   about 8 cycles, and its lines are released at one a cycle as they arrive.

Cursor
   The cursor resolves up to M row IDs a cycle against the current run. The
   rows taken in one cycle must lie in the run, in lines already queued, and
   within one 512-bit window that starts at the 64-bit word of the first row
   (the rest of its line and the start of the next). A dense run therefore
   goes at M rows a cycle for every width. The loop is a rotation of flags
   that the prefetch buffer keeps in registers, a word compare, a priority
   select of the first row that fails and the head add. The bit address of
   each value is computed after the loop, in stages of its own.

Unpacker and line queue
   For each resolved row, the unpacker selects the window and the row's word,
   shifts the value down and masks it to the width (or takes the repeat
   value), and writes it into the row's slot. The queue is read the cycle
   after the cursor decides (k = 1), and a line stays in it until the last row
   that needs it has been extracted. The queue holds 8 lines of 512 bits, and
   stream line j sits in entry j mod 8. Two lines plus k would do for the
   cursor alone. The other lines cover the two-cycle page-buffer read and the
   lag of the queue's flags, and with 8 lines a dense 64-bit run is supplied
   with one line a cycle.

Window slice
   Eight ``fakeregfile_64x64`` two-port macros hold 512 slots of 64 bits. They
   are interleaved by slot, so slot s is in macro s mod 8 at address s / 8, and
   any eight consecutive slots lie in eight different macros.

Row-ID staging and prefetch
   A passing batch is registered at the lane's west edge, sent on to the next
   lane a cycle later and put into a staging buffer of four batches. Row IDs
   are written into the slice only from the oldest staged batch, so at most
   one batch finishes a cycle and the one-bit ``adm_credit`` pulse never
   has to carry two credits. The cursor reads row IDs only from the slice,
   into a prefetch buffer of 16 entries for M = 2 to 3 and 32 entries for
   M = 4 to 8. Each entry has a valid bit. An arriving row ID is compared at
   full width (40 bits) against the page and run bounds, and the entry keeps
   its 16-bit offset in the run.

We keep the row IDs in the slice rather than in registers. A slot holds its row
ID from the moment its batch passes the lane until the unpacker overwrites it
with the value. Every lane then has room for all 512 rows of the window, which
the catch-up rule below needs, at no cost in macros. The same storage in
registers would take 512 x 40 = 20,480 flops a lane.

Top units
=========

Reset pipeline
   ``rst_n`` and ``presetn`` each pass a ``tru_reset_sync``. The core reset
   then goes through a register pipeline to the lanes' ``rst_n`` pins, and
   each lane registers it once more.

Admission
   At the west end of the north strip. A batch goes through the port
   register, where its count and order are checked, then the admission
   register, which gives it its slots and drives lane 0's ``rin`` register.
   It admits a batch only while every lane has a free staging entry and the
   window has room. The staging credits come back through one more register
   stage than the other inputs, because lane 7 is most of the die away from
   the west end.

Completion
   One counter per column of the slots that its lane has completed (the sum
   of its ``done_count``) and that are not yet retired, and one more of the
   slots admitted and not yet retired.

Retire and output FIFO
   The retire decision sits in the middle of the north strip. The retire
   pipeline runs along the strip to the output FIFO at the east end. The FIFO
   has 9 entries, and its head is the tuple register that drives the port.
   ``tup_ready`` goes straight into the load enable of the tuple register.

Request arbiter and south stage
   The arbiter in the middle of the north strip picks a column round-robin.
   The grant loads the output register in the north strip, and the request
   reaches a two-entry skid buffer next to the pins a cycle later. A column
   can win again 3 cycles after its grant, because its run size and next
   address are register stages behind its state.

Return check
   ``mrsp_valid`` and ``mrsp_tag`` of each column are registered in the south
   strip to check the tags. The 512-bit return data goes to the lane pins
   through buffers only.

Register file and command handshake
   The APB register file is in the ``pclk`` domain. A command crosses to the
   core through a request and acknowledge handshake, with the configuration
   held stable as qualified data. Status comes back the same way.

Scan
   The top has four chains of its own (32 to 35). Each lane has four chains
   of 2,144 to 2,146 flops, 8,582 scan flops at M = 3. All chains are
   stitched after placement.

Slot window
===========

The window has 512 slots, given to rows in admission order as the interface
specification, section Tuple output, describes. Every lane stores the same
slot at the same place in its slice.

A batch carries one to eight row IDs, and any eight consecutive slots lie in
different macros, so a batch needs at most one write in each macro of a slice.
The row-ID chain has no back-pressure. Instead, each lane returns one
admission credit (``adm_credit``) for each batch whose row IDs are all written
into its slice, and the top holds four credits per lane.

The credit loop L runs from a batch entering the port register to the next
batch that its credit lets in. It passes the admission register, the eight
``rin`` registers, staging, the credit register in lane 7, the capture
register above the lane and the two return stages at the west end, and comes
to L = 16 cycles. With full batches the output needs one batch every eight
cycles, so four credits would carry a loop of up to 32 cycles. Short batches
need more. A stream of one-row batches runs at no more than 4 / L, or a
quarter of a tuple a cycle.

Slice port schedule
-------------------

Each slice macro has one write port and one read port.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Port
     - First priority
     - Second priority
   * - Write
     - Value write from the unpacker
     - Row-ID write from the staging buffer, into each macro the unpacker
       leaves free that cycle
   * - Read
     - Retire read for the top (one macro a cycle)
     - Row-ID prefetch for the cursor

The prefetch buffer fills out of order, from any macro that the retire read
leaves free. There is no
bypass from the staging buffer to the cursor. A slot's row ID is read only
after the cycle in which it was written. The lane keeps a pointer of slots
written, and the prefetch uses its value from the previous clock edge. A
pointer that already counted the current cycle's writes would let a read and
a write meet on one macro address. A read and a write of the same macro
address never happen in the same cycle, and the memory wrappers assert it.

Catch-up
--------

A lane that trails the others ends up holding the head slot. While it holds
the head, no retire read runs, every port is its own, and it catches up at M
rows a cycle. Once the head moves, one macro a cycle is busy with the retire
read, so the lane goes on at min(M, 7) rows a cycle while the head moves one.

For example, take a lane 400 rows behind when its returns arrive. At M = 3 it
gains two rows a cycle once the head moves and closes the gap in about 200
cycles. At M = 8 it would gain six and need about 67.

Catch-up also needs one line a cycle from the page buffer. Measured at
M = 3, the cursor takes 3.0 rows a cycle on dense runs of 64-bit and of
16-bit values, whichever slot the run's first row takes. With every fifth row of a 64-bit column requested, each row
needs a line of its own and the rate is 1.61 rows a cycle, held by the line
supply.

With every second row of a 64-bit column requested, a line holds four rows,
and every other cycle takes rows of the next line in words below the first
row's word. The cursor again takes 3.0 rows a cycle, as long as the memory side
returns 0.75 lines a cycle in stream order. With 128 lines in flight a column
gets at most 128 lines per round trip, so this needs a round trip well under
170 cycles. At 300 cycles the rate falls to about 1.6 rows a cycle.

Lane rate with short runs
-------------------------

Headers cost decoder cycles, so a column made of short runs lowers its lane's
rate. With the header already queued, a run header costs 8 cycles from the
decision to move to the next run until its first rows are resolved. A page
header and the first run header after it cost 16 cycles. The rows are then
resolved as long as its lines are queued and the rows fit the cursor's window
(any rows of a repeat run, every row of a literal run). A run of n such rows
takes 8 + ceil(n / M) cycles while the lane holds the head. While the head
moves, it takes up to 8 + ceil(n / min(M, 7)) + 1 cycles, because the retire
read can take the macro of a row that the refilled prefetch buffer needs first.
A run that opens a page takes 8 cycles more.

For example, with every row requested at M = 3, a run of 11 rows takes 12
cycles, and up to 13 while the head moves, so runs must average about 12 to 14
rows for the lane to keep up with one tuple a cycle. A column of repeat runs of 6 rows each gives about 0.6 rows a cycle, and the
block's output falls to that rate once the window is full.

Completion and retire
=====================

A lane completes slots strictly in row order, because the cursor and the
unpacker work in order. It reports each completion on ``done_count`` after the
value write has finished, so a retire read that follows sees the value. The
top's counter per column then holds exactly the information of a 512 x 8 bit
valid map. Inactive columns never complete a slot and are left out of the
retire decision, and their values in the tuple are 0.

When every active column has completed the head slot, the head has been
admitted and the output FIFO has a free entry, the top retires the head. It sends ``ret_slot`` to every lane,
each lane reads its slice and returns ``ret_data``, and the top assembles the
tuple. The FIFO counts its free entries at the retire decision, so its depth
must cover the whole loop from a decision to the return of the entry it
freed. That loop is eight cycles, so the FIFO has nine entries.
``tup_ready`` low then stops new retires without losing data.

Slot reuse
----------

A slot is given to a new batch only after its retire read has completed in
every lane. Every lane registers ``ret_slot`` in cycle 1 and reads at the end of that
cycle, so a slot could be admitted again from cycle 2 on. The slot pipeline
model shows that 2 cycles is the least safe margin, and one cycle less puts
the new row ID beside the retire read of the old value. The top counts a slot
free 3 cycles after its retire decision, which gives one cycle of margin on
top of the model's bound.

The window is also kept one batch short of 512, because a lane whose 512
slots all hold row IDs could not tell a full window from an empty one.
``rid_ready`` is a register, so it is raised only while the window has room
for the batch that may already be in the port register plus a full next
batch.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Reuse margin after the retire decision (cycles)
     - 3
   * - Usable window, 512 less the margin and one batch (slots)
     - 501

Memory request path
===================

The top reads each active column's stream in order from its base line
address. It asks for runs of up to 16 consecutive lines, only into free
page-buffer lines, on the single request channel, and arbitrates round-robin
among the active columns. From START it fills every free page-buffer line,
whether or not rows are waiting. Returns come back on the column's own return channel
in any order. The interface specification gives the tag and credit rules
(section Memory request) and when requests end (section Commands and stream
life cycle).

Latency budgets
===============

Retire path
-----------

The retire path may take at most 8 cycles from the retire decision to the
assembled tuple register, to the farthest lane and back. We take 6:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - Retire decision register (top, middle of the north strip)
   * - 1
     - ``ret_slot`` input register (lane, north edge)
   * - 2
     - Slice read address applied, read clock edge
   * - 3
     - ``ret_data`` output register (lane), after about 240 ps of macro read
       and an 8:1 select
   * - 4
     - Capture register in the strip above the lane
   * - 5
     - Strip stage toward the east end
   * - 6
     - Output FIFO and tuple register (east end)

The macro's 240 ps is the derated read time of a typical-only model, so this
row is an estimate until the macro has a slow view.

Request path
------------

The request channel's budget leaves 324 ps of the cycle inside the block, and
the arbiter is about 250 um north of the pins. A single request register in
the south strip, refilled only on acceptance, would need ``mreq_ready`` at the
arbiter in the same cycle, which the design review (R9) found too tight. So
the port registers sit in the south strip next to the pins, one register
stage below the arbiter. The
south stage is a two-entry skid buffer that sends a registered space-free
signal north, and ``mreq_ready`` never crosses the die in the cycle it
arrives. The arbiter sees space a cycle late, and the second entry takes the
request that is already on its way. A request takes 2 cycles from the grant
to the pins: the output register in the north strip, then the skid buffer.

Both paths of the skid buffer meet timing after placement at the slow
corner, with the slack given in the design review, row R9.

Sizing parameter
================

``ROWS_PER_CYCLE`` (M) sets how many row IDs the cursor resolves a cycle. It
changes the catch-up rate and the size of the cursor, the prefetch buffer and
the unpacker, not the steady output of one tuple a cycle. The accepted range
is 2 to 8, and the RTL works for every M in it, with no code specific to one
value. M is set to the value whose lane comes nearest 38,000 cells.

The first synthesis of ``tru_lane`` ran the flow's synthesis script at medium
effort, at the slow corner, with the lane's constraints.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - M
     - Lane cells
     - Registers
   * - 2
     - 37,217
     - 8,327
   * - 3
     - 38,234
     - 8,464
   * - 4
     - 41,869
     - 8,969
   * - 8
     - 45,997
     - 9,517

M = 3 is chosen. Its lane grew to 38,864 cells (8,565 registers) when the
cursor's rows were allowed to span a 512-bit window across two queued lines.
The plan expected about 40% fewer cells at M = 2 than at M = 8. The measured
difference is 19%.

The top was synthesized with the lane as a black box and came to 37,784
cells (10,843 registers). That replaces the plan's estimate of 31,000. The
sign-off limits cap a lane at 76,000 cells and the top's own cells at 62,000.

Floorplan
=========

The outline is a 2:1 rectangle with the long side south. The die is
606.96 x 303.48 um, from the first placement of the top with the lane
outline below and the die height rule of the section Die size.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Region
     - Size
     - Contents
   * - North strip
     - Full width, 19.368 um tall
     - Row-ID admission at the west end, APB and clock entry in the middle,
       retire and request arbitration in the middle, the retire pipeline
       along the strip, output FIFO and tuple register at the east end
   * - Lanes
     - Eight in a row, 63.936 x 278.64 um each, all R0, lane 0 at the west
     - Page buffer and return pins at the south, slice at the north, chain
       pins on the west and east edges below the slice
   * - South strip
     - Full width, 5.472 um tall (19 rows)
     - Port buffers of the memory interface and the request skid buffer
   * - Channels
     - 10.512 um between lanes
     - Top routing and power only
   * - Side margins
     - 10.944 um west and east
     - Top routing and power only

Lane size
---------

The lane's 16 macros take 4,120 um\ :sup:`2` (eight of 8.36 x 33.6 um and
eight of 8.36 x 28.0 um). We planned 38,000 cells at about 0.125 um\ :sup:`2`
each, with 15% growth for scan, the clock tree and repair, which gives about
5,500 um\ :sup:`2`. At 63% utilization the lane core was then about
15,200 um\ :sup:`2`. Utilization here means standard cells (taps included,
fill and decap excluded) plus macros, over the partition's core area.

The first placement at M = 3 needs more. Its cells take 6,694 um\ :sup:`2`
and its taps 159 um\ :sup:`2`, so with the macros the lane holds
10,973 um\ :sup:`2`, which at 63% needs about 17,420 um\ :sup:`2`. The lane
outline is 63.936 x 278.64 um (148 sites of 0.432 um by 129 rows of 2.16 um)
with a core margin of 0.54 um, so its core is 17,446 um\ :sup:`2` and the
placed utilization 62.9%. We chose the width first, so that eight lanes with
channels under 12 um and both strips make a 2:1 die, and then the height
that gives the core its area.

Inside the lane, from south to north:

* an 8.64 um band for the return input registers along the south edge
* the page buffer, two rows of four macros on a 6.48 um corridor
* the logic of the line queue, decoder, cursor and unpacker
* the slice, two rows of four macros on a 10.8 um corridor
* a 21.6 um band under the north edge for the retire, completion and
  configuration ports

Every macro is placed R0, with its pins on its left edge facing a 7.35 um
channel to the west. The chain pins (``rin_*`` on the west edge, ``rout_*``
on the east) sit at the same heights on both edges, from y = 186 um down to
138 um, below the slice. Horizontal wires cannot cross the macros below M5,
so the chain cannot run through the slice.

Die size
--------

The die height is the south strip, the lane and the north strip,
5.472 + 278.64 + 19.368 = 303.48 um, and the 2:1 outline makes it 606.96 um
wide. Eight lanes take 511.488 um of that. The remaining 95.472 um give
seven channels of 10.512 um and the two side margins. Lanes sit on a
0.144 um grid, and the west margin is rounded down to it.

The height is a whole number of 0.27 um rows, and that number is 4 more
than a multiple of 8 (1,124 rows). The height is then 24 nm more than a
multiple of the 48 nm M4 pitch, which is twice the 12 nm offset of the M4
tracks, so mirroring the block about its horizontal centre line maps every
M4 track onto another. A copy placed in MX therefore keeps its M4 pins on
the tracks (integration notes, section Outline and pins). The north strip
must be at least 19 um tall, so the smallest such height is 1,124 rows.
The next one, 1,132 rows, would give a die of 186,832 um\ :sup:`2`, over
the 185,200 um\ :sup:`2` of the sign-off limits. The earlier die of
1,127 rows (608.58 x 304.29 um) mapped neither the M4 nor the M6 tracks
onto themselves.

Each lane sits directly above its own return pins, so no 512-bit return bus
crosses another lane. The request channel's pins are in the middle of the
south edge, between lanes 3 and 4.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Top-level ports
     - Count
   * - West
     - ``rid_*``, from the north corner
     - 326
   * - East
     - ``tup_*``, from the north corner
     - 523
   * - South
     - ``mrsp_*`` under each lane, ``mreq_*`` in the middle
     - 8 x 521 + 48 = 4,216
   * - North
     - APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``
     - 158

The block has 5,223 pins. Every top-level port meets a buffer in the top
before any lane pin. The south edge is the crowded one. A lane's 521 return
pins share its 63.936 um, one every 123 nm, so they alternate between M5 and
M7 to keep two tracks between pins on each layer. The row-ID and tuple pins
run down the west and east edges from 1 um below the north corners, on M4
only, one on every second track (96 nm). The tuple pins reach 51.1 um down
the east edge and the row-ID pins 32.2 um down the west edge. M4 and M6 on
one edge could not both stay on their tracks in a mirrored copy, because
M4's tracks map onto themselves only where the height less 24 nm is a
multiple of 48 nm and M6's only where the height less 32 nm is a multiple of
64 nm, and no height meets both. ``clk`` enters on M7 in the middle of the
north edge, at the root of the H-tree.

Lane port budgets
=================

Lane ports are registered inside the lane on both sides. The top drives or
captures them with registers in its strips or in the neighbouring lane. A
register-to-register hop has 714 - 21 = 693 ps, which the lane's budget and
the top's side share. Budgets count from the mean clock arrival at the
registers, and the minimum delays carry the boundary hold derived in the
section Clocking.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Lane ports
     - Max (ps)
     - Min (ps)
     - Reason
   * - ``rin_*`` in
     - 340
     - 40
     - Half the hop on each side of the channel
   * - ``rout_*`` out
     - 340
     - -40
     - The other half. 40 ps on each side gives the 80 ps of boundary hold.
   * - ``mrsp_*`` in, ``mrsp_credit`` out
     - 430
     - 0
     - The top's 390 ps outside the block plus its buffer in the south strip,
       which is SLVT because an RVT buffer takes the whole 40 ps at SS
   * - ``ret_valid``, ``ret_slot`` in
     - 300
     - 40
     - 270 um of north strip and an eight-way fan-out
   * - ``ret_data`` out
     - 150
     - -40
     - Captured in the strip directly above the lane
   * - ``rst_n``, ``cfg_*`` in
     - 300
     - 40
     - Registers in the north strip
   * - ``adm_credit``, ``pb_free``, ``done_count``, ``sts_error`` out
     - 300
     - -40
     - Captured in the north strip
   * - ``scan_in`` in, ``scan_out`` out
     - 286
     - 0 in, -40 out
     - 40% of the period

In ``shift`` every lane port has a maximum of 4,000 ps, and the minimum delays
stay those of the table, since hold does not scale with the period.

Clocking
========

The block sits between the scan engine and the join unit, whose clock trees
are balanced to a common insertion delay, so our insertion is capped. The
top-level tree is a scripted H-tree on M6 (horizontal) and M7 (vertical). It
starts at ``clk`` in the middle of the north edge. Three levels of branches
over the row of lanes end at one tap per lane, on the lane's clock pin in the
middle of its north edge. Lanes 3 and 4 meet only at the root, and every pair
of neighbours sits on different branches, so every boundary sees the full
non-common path. The top's own registers take their clock from H-tree nodes
through short trees that are balanced to the lanes' register arrival. The
skew target covers all registers and macro clock pins, and the tap target
covers the eight taps.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Budget
     - Figure
   * - Pin to H-tree root
     - 40 ps
   * - H-tree to taps
     - 200 ps
   * - Lane tree (pin to flops and macro clock pins)
     - 300 ps
   * - Margin to the insertion limit
     - 100 ps

The top's port budgets count from the mean clock arrival over every register
of the block, and nine in ten of those registers are in the lanes. While the
top is built, the lanes are timing models, so the constraints take one of the
top's own registers as the reference. An output launched in that register's
tree then gets up to 50 ps of reconvergence credit that the whole block does
not give, because the lane register that flat timing takes shares only the
trunk of the H-tree. The top's first ECO round and its final stage therefore
also time the outputs' setup from a lane's clock pin, moved by the whole
block's mean arrival at SS. Inputs keep the top's reference, which is the
stricter one for them while the top's registers arrive later than the lanes'.

Hold across boundaries
----------------------

Hold must close across every boundary: lane to lane on the row-ID chain, lane
to top and top to lane. Below the branch point, the H-tree and the lane tree
make a non-common clock path of about 500 ps at a boundary between
neighbours. With 5% OCV on each side, that costs about 25 ps for the launch
and 25 ps for the capture. Adding the 10 ps hold uncertainty and 20 ps of tap
spread, a register-to-register path across a boundary needs about 80 ps of
minimum delay at the fast corner. We design this into the port budgets rather
than leave it to hold repair, because hold buffers must stay under 7% of cell
area. The plan's review estimated them at 3 to 5% of lane cell area.

Power
=====

The lane's grid uses M1 to M5, with its supply pins on M5. In each lane, every
rail has 11 full-height pins 0.12 um wide at a 5.4 um pitch, VSS and VDD
0.192 um apart in pairs, and 16 short pins over the register-file banks. The
top feeds those pins almost straight from above. An M7 pair lies over each
pair of full-height pins, VSS over the VSS pin and VDD over the VDD pin, and
M6 straps cross the lane every 2.16 um a rail, landing on every pin shape of
their rail. Above that, M8 and M9 carry power only and cover the whole die.
M9 has a bundle of straps under each column of bump sites, and M8 alternates
VSS and VDD at the least spacing, so that current from a bump spreads first
along M9 and then across on M8, and then drops through M7 and M6 within a few
microns of where the lane draws it. The strips have their own rails and
lower straps, joined to M8 by M7 pairs at a 10.8 um pitch.

Each macro is taken at 3 mW, which is an estimate because the macro model has
no power data. That puts the macros at 48 mW a lane and 384 mW for the block.
Cell power comes from the activity of the sustained workload run.

Supply current
--------------

The sign-off run solves the drop at the typical corner's 0.7 V, with each
lane at its own sign-off run's power and the top's cells at their own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current a rail
     - Density
   * - One lane (63.936 x 278.64 um)
     - 193.8 mW
     - 276.9 mA
     - 15.5 uA/um\ :sup:`2`
   * - Eight lanes
     - 1,550 mW
     - 2.215 A
     -
   * - Top cells (north and south strips)
     - about 30 mW
     - 42.9 mA
     - about 2.7 uA/um\ :sup:`2`
   * - Block
     - 1,580 mW
     - 2.258 A
     -

The lanes draw almost all of it. Over a lane, each bump site carries the
current of a 50 x 50 um cell, 38.9 mA.

Drop budget
-----------

A lane may drop 1% and the top 2% of its rail, because the drops of the two
levels add and the requirement holds the total within 3% at the slow corner's
0.63 V. The top's share starts at the bump sites that the integration notes
place (section Power), each one fed on its own pad of 12 um. We design to 2%
of 0.63 V, 12.6 mV. The grid-stage analysis, like the sign-off run, solves at
0.7 V with the typical corner's power, which is the heavier case. At 0.63 V
the macros' fixed 3 mW draws 76.2 mA a lane instead of 68.6 mA, but the
cells' switching power falls with the square of the supply, so a lane draws
263.7 mA a rail instead of 276.9 mA. The sheet resistances are the sign-off
run's for the kit: 0.463 ohm a square on M5, 0.38 on M6 and 0.401 on M7 to
M9, and 11.8 ohm a cut on V5, 8.2 on V6 and V7 and 6.3 on V8.

The table shares the budget out. The derivations are simple upper bounds in
one dimension. The last column is each layer's share in the grid-stage solve
(section Checks below) at the worst lane of each rail: lane 7 on VDD, at the
die's east end beyond the last VDD column of bumps, and lane 0 on VSS at the
west end for the same reason. The listed shares add up to the total within
0.1 mV.

.. list-table::
   :header-rows: 1
   :widths: 16 10 56 18

   * - Part
     - Budget (mV)
     - Derivation
     - Solve, VDD / VSS (mV)
   * - M9 bundles
     - 3.9
     - A bundle has 0.401 / 16 um = 0.0251 ohm/um. The end column of sites
       serves 55.5 um of die, 25 um to the midline with its neighbour and
       30.5 um to the die edge, so its bundle draws 8.6e-4 A/um. From a pad
       edge to the middle between two rows is 19 um, which gives 3.9 mV.
     - 0.64 / 0.62
   * - V8
     - 0.5
     - A crossing has 306 cuts, 0.021 ohm. Under a pad 38.9 mA goes through
       eight crossings, which gives 0.1 mV.
     - 0.10 / 0.12
   * - M8 straps
     - 3.2
     - A strap has 0.2 ohm/um and draws 9.3e-5 A/um for its 6 um of height.
       Beyond the last column of sites at the ends of the die it runs 18.6
       um, which gives 3.2 mV (1.6 mV between two columns).
     - 0.26 / 0.22
   * - V7
     - 0.2
     - A crossing has 175 cuts, 0.047 ohm, and a lane has 506 crossings a
       rail, which gives 0.03 mV.
     - 0.10 / 0.10
   * - M7 pairs
     - 0.5
     - A strap has 0.737 ohm/um and carries 25.2 mA, at most 3 um to the next
       M8 strap of its rail, which gives 0.3 mV.
     - 0.24 / 0.22
   * - V6
     - 0.2
     - A crossing has 21 cuts, 0.39 ohm, and a lane has 1,419 crossings a
       rail, which gives 0.08 mV.
     - 0.24 / 0.24
   * - M6 straps
     - 0.3
     - Current runs along M6 only from the short pins over the banks to the
       nearest M7 of their rail, 0.5 to 2.5 um.
     - under 0.05
   * - V5
     - 1.2
     - A full-height crossing away from the banks feeds 5.81 x 2.16 um,
       0.195 mA through two cuts, which gives 1.15 mV at 11.8 ohm a cut.
     - 0.42 / 0.42
   * - Lane pins (M5)
     - 0.5
     - A pin has 3.86 ohm/um, and a crossing's 0.195 mA is drawn evenly
       along the 1.08 um on either side of it, which gives 0.2 mV. Neither
       solve sees this drop (section Checks).
     - under 0.05
   * - Margin
     - 2.1
     -
     -
   * - Total
     - 12.6
     -
     - 2.10 / 2.00

Straps and vias
---------------

Each layer that carries the lanes' current has the widest straps that the
design rules allow there, and the pitches follow from the budget above. Wide
M8 and M9 straps need 1.0 um of spacing. M7 may be at most 0.64 um wide
and not an even multiple of its 32 nm minimum, so its straps are 0.544 um. The
vias from M5 to M6 need an M6 strap of exactly 0.288 um, and each one puts
two bar cuts on a 0.12 um pin.

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 16 30

   * - Layer
     - Width
     - Pitch
     - Metal (both rails)
     - Vias to the layer below
   * - M9
     - 2.0 um
     - Eight straps at 3.125 um under each site column, 23.9 um a bundle,
       and a landing of three bars 21.9 x 2 um, 2 um apart, under each site.
       VDD and VSS bundles alternate every 25 um.
     - 64%
     - V8 17 x 18 cuts at 0.114 um on each crossing of its rail
   * - M8
     - 2.0 um
     - VSS and VDD alternate every 3.0 um over the whole die
     - 67%
     - V7 7 x 25 cuts at 0.08 um on each M7 crossing
   * - M7, lanes
     - 0.544 um
     - A pair centred on each full-height pin pair, 5.4 um, 0.072 um
       between VSS and VDD
     - 20%
     - V6 7 x 3 cuts at 0.08 um on each M6 crossing
   * - M7, strips
     - 0.544 um
     - A pair every 10.8 um, also in the channels and side margins
     - 10%
     - V6 on the strip straps
   * - M6, lanes
     - 0.288 um
     - VSS and VDD alternate every 1.08 um across each lane
     - 27%
     - V5, two 0.024 x 0.288 um bars on each pin piece of its rail
   * - M6, strips
     - 0.288 um
     - One pair in the south strip, two in the north strip
     -
     - V5 on the strip M5 straps
   * - M5, strips
     - 0.12 um
     - A pair every 10.8 um, and one more pair at each side of the die
     -
     - Via stacks to the M2 rails
   * - M3, south strip
     - 0.09 um
     - A strap every 2.7 um, VSS and VDD in turn
     -
     - To every rail of its net

The lane's straps are placed from its pin geometry. Each M7 pair is centred
on its pin pair, and the pins have the same 0.072 um gap as the straps, so
each strap covers its own pin with their inner edges in line. M7 could be
0.608 um wide under the rules above, but it takes only 0.24 mV at the worst
lane, and the wider pair would block two more M7 tracks. M9 ends on the die
edges, so that no supply pin of the block lies outside its outline. The
landing under each bump site joins all eight straps of its bundle, so that
the pad's current does not have to find the outer four through M8. M9 may be
at most 2 um wide (rule M9.W.5), so the landing is three bars 2 um high and
2 um apart across the bundle, within the 12 um pad, and not one solid
rectangle; the middle bar runs through the site.

The grid check ``make top-grid-vias`` counts the V5 cuts on every lane pin
shape. Each pin piece needs its two cuts, a longer pin two for every 2.16 um,
and each lane at least 3,270 cuts a rail, which keeps the average V5 drop
within 1.0 mV and a crossing away from the banks within its 1.2 mV line.
The present grid gives 3,330 (VDD) and 3,324 (VSS) a lane, and every one of
the 1,435 pin shapes a lane and rail has its cuts.

The strips carry little current, but it runs in rails 18 nm wide, so they
need short paths. In the south strip, M3 straps tie each rail to its
neighbours, because the bottom rail gets no M5 via under the memory return
pins. In a trial without them, that rail read 35 mV. The north strip has no
M3 straps, because its rails all meet the M5 pairs, and with M3 straps
there, or M5 pairs every 5.4 um, global routing was left one track over on
M2 at a few places in the north strip. The outer M5 pairs serve the cells at
both ends of each row.

Tracks left for routing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Layer and region
     - Tracks to power
     - What is left for the top's nets
   * - M7 over the lanes
     - 25%
     - 770 vertical tracks a lane. The last routed top used about 19 of
       them a lane, for the nets that cross the lane band and the south
       clock feeds.
   * - M6 over the lanes
     - 43%
     - 2,480 horizontal tracks a lane. The last routed top used about 30 of
       them, almost all in the lanes' northern 25 um, next to their ports.
   * - M7 in the strips
     - 12%
     - The H-tree's drops to the lane clock pins fall clear of the strip
       pairs in every lane.
   * - M6 in the north strip
     - 9%
     - The H-tree trunk runs between the two pairs, 6 um above the lanes.
       Signal routing took 62% of this layer in the last routed top, and
       the grid takes four straps there.

The nets that cross the lane band stay on M6 and M7, as the routing stages
set them, and the H-tree keeps its layers.

Checks
------

``make top-grid-drop`` solves the grid database of the grid stage, with the
sign-off run's resistances and its supply figure, fed at the bump-site
points of ``signoff/tru_bumps.toml``. Each lane draws its own sign-off run's
power at its pins, and the top's cells share 30 mW by row length over the
cells placed so far. It fails when the worst pin of a lane, of the north
strip or of the south strip drops more than 12.6 mV, or when it can't run,
and ``GRID_DROP_SHARES=1`` adds each layer's share. ``make top-grid-vias``
counts the V5 cuts. ``make top-grid-checks-bad-input`` shows both failing on
doctored grids and on a feed point moved off its strap.

The analysis runs on the solver that the sign-off run uses, which read the
earlier grid at 196 mV (VDD) and 211 mV (VSS) where the sign-off run read
195 and 210. That solver joins a hardened block's supply to the centre of
each of its pin shapes. When each full-height strap of the lane was one pin
shape 278 um long, a lane's current entered its thin M5 pins at 27 points a
rail and ran along them to the top's vias, and 11.8 mV of the lanes' drop
was in the lane pins alone. The lane's cells draw their current all along
the strap, so that model put the current in the wrong place.

The lane's abstract therefore declares each full-height strap as a column of
pin pieces, one for each top M6 strap of its rail that crosses it. A piece
runs half way to the neighbouring crossings, 2.16 um, and the end pieces run
on to the ends of the strap, so they are 1.06 to 2.22 um long. Both rails
have 129 crossings a strap, which makes 1,419 pieces a lane and rail, and the
16 short pins over the banks stay whole. The pitch and phase of the pieces
come from the same figures as the top's M6 straps over the lanes, so the two
cannot drift apart. The metal is the same, and the top lands one V5 via on
every piece. The solver now takes a lane's current at the via of each
crossing, so the drop along M5 between two landings is seen by neither level.
It is held by the lane pins' line of the budget above.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Worst pin (VDD / VSS)
     - Grid stage, top cells at 30 mW
     - Sign-off run, placed power
   * - Lanes
     - 2.10 / 2.00 mV
     - 1.92 / 1.81 mV
   * - North strip
     - 6.88 / 11.52 mV
     - 10.43 / 12.63 mV
   * - South strip
     - 7.58 / 6.48 mV
     - 5.35 / 4.92 mV

The sign-off run reads 1.49% on VDD and 1.80% on VSS against the top's 2%.
Its worst pins lie in the east half of the north strip, above the grid
stage's estimate there, because the top's cells draw more there than an
even share. The north strip's VSS is therefore the grid's thinnest margin.
When the lane pins were one shape each, the lanes read 32.6 mV (VDD) and
39.4 mV (VSS) at the grid stage.

Clock gating and power
======================

Release 1.2 clocks every register and every register-file port on every cycle.
On the sustained-output workload (``+test=workload``) its sign-off power is
193.8 mW a lane and 1,579 mW for the block. Almost all of it is clock, and most
of that lands on the register files' clock pins, which toggle whether or not
the port is used. This section plans clock gating from measured activity: each
register-file port clock gated with that port's access, and the clock of each
register group that loads rarely enough for a gate to pay for itself.

The gating is built in two steps. The first, for release 1.3, gates the 32
register-file port clocks of each lane, each with its port's own enable, which
alone brings the prediction under both targets (see Predicted power). The
register groups of the tables below are the second step and are not yet in
the RTL. The targets are a lane at most 100 mW and the block at most 850 mW on
the workload, entered as goals on ``power_mw`` in both levels' sign-off
configurations.

Where the power goes
--------------------

The lane's power report of the release build, summed by cell kind, reads:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Cells
     - Power (mW)
     - Notes
   * - Register-file clock pins (internal power of ``rclk`` and ``wclk``)
     - 120.6
     - 16 macros, 3.77 mW a pin
   * - Register files, fixed estimate
     - 48.0
     - 3 mW a macro, not in the report's cells
   * - Scan flops (8,692)
     - 14.1
     - 14.0 mW of it internal, mostly the clock pin
   * - Buffers and inverters
     - 8.1
     - 5.6 mW of it in the 176 leaf clock buffers
   * - Other logic
     - 0.8
     -

The macro model gives each clock pin a fixed energy per edge, with no
condition on the port's enable, so a port that reads in 2% of the cycles costs
the same as one that reads in every cycle. Its clock-pin figures come from a
typical-only model and are estimates, and so is every saving drawn from them
below.

A static flop shows how much of a flop's power is its clock. ``width_code``
never changes during the run, yet its flop ``width_code[1]`` reads 1.77 uW,
against an average of 1.62 uW over all 8,692 scan flops.

Measured activity
-----------------

The rates below come from monitors bound beside the design in the workload
run (``make activity``, in ``tests/activity/``). They count every clock edge
of the run, reset and the 300-cycle memory latency included, as the sign-off
power does. A rate is the fraction of clock edges at which a gate's enable is
high. For a group with several gates (one per entry, say) it is the mean over
its gates, which is the share of the group's flop clock edges that remain.

The register files' ports, as the mean over the eight banks of a lane:

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Bank group
     - Port
     - Lane 0
     - Mean of 8 lanes
     - Lowest lane
     - Highest lane
   * - Page buffer
     - write
     - 1.89%
     - 4.71%
     - 1.56%
     - 10.57%
   * - Page buffer
     - read
     - 1.89%
     - 4.71%
     - 1.56%
     - 10.57%
   * - Window slice
     - write
     - 17.33%
     - 17.33%
     - 17.33%
     - 17.33%
   * - Window slice
     - read
     - 17.85%
     - 17.83%
     - 17.73%
     - 17.89%

The page buffer's rate follows its column's stream length. In the workload
each lane writes and reads its page buffer once per stream line, from 164
lines (lane 0) to 915 lines (lane 3, a 64-bit column). The sign-off report of
the lane carries lane 0's activity (its ``mrsp_valid`` toggles in 1.89% of
the cycles), so the lanes with long streams draw a little more than it shows.
The window slice's ports serve one row ID and one value a row, and the retire
read and the prefetch, the same in every lane.

Gated clocks
------------

A group is a set of registers that share one load enable. Where the RTL
loads a register every cycle but only a qualified value is ever read, the
group's enable is the qualifier (marked "new" below), and the RTL change adds
it. We gate a group when its rate in the workload is at most 30% and it has at
least 16 flops per gate, so that a gate (about one flop's clock power, see
below) costs at most a small share of what it saves. The savings are for
lane 0, with the worst lane where it differs.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 26 14 12 12

   * - Group
     - Flops
     - Gates
     - Enable
     - Rate, lane 0 (worst)
     - Saving a lane (mW)
     - Saving, worst lane (mW)
   * - Page-buffer write ports
     - macro
     - 8
     - ``return_valid``, a superset of ``return_write`` that is a register
     - 1.89% (10.57%)
     - 29.56
     - 26.95
   * - Page-buffer read ports
     - macro
     - 8
     - A registered copy of ``read_issue && !drain`` one cycle ahead (new)
     - 1.89% (10.57%)
     - 29.56
     - 26.95
   * - Window-slice write ports
     - macro
     - 8
     - ``value_write[b] || row_write[b]``
     - 17.33%
     - 24.94
     - 24.94
   * - Window-slice read ports
     - macro
     - 8
     - ``retire_busy[b] || fetch_read[b]``
     - 17.85% (17.89%)
     - 24.78
     - 24.77
   * - Line queue, one gate an entry
     - 4,096
     - 8
     - ``fill_valid`` and ``fill_entry``
     - 0.24% (1.32%)
     - 6.080
     - 6.013
   * - Row-ID staging entries
     - 1,388
     - 4
     - ``batch_valid`` and ``tail``
     - 2.17%
     - 2.129
     - 2.129
   * - Return input register (``return_tag``, ``return_data``)
     - 519
     - 1
     - ``mrsp_valid`` (new)
     - 1.89% (10.57%)
     - 0.790
     - 0.720
   * - Row-ID chain register (``rout_slot``, ``rout_count``, ``rout_row``)
     - 333
     - 1
     - ``rin_valid`` (new)
     - 8.66%
     - 0.481
     - 0.481
   * - Prefetch entries (offset, below, beyond, in run)
     - 304
     - 16
     - ``arrive[e]`` (new for the offset)
     - 4.56% (4.58%)
     - 0.395
     - 0.395
   * - Unpacker word stage
     - 279
     - 1
     - ``take_valid`` (new)
     - 25.93% (29.88%)
     - 0.350
     - 0.331
   * - Unpacker value and bank stage
     - 268
     - 1
     - ``word_valid`` (new)
     - 25.93% (29.88%)
     - 0.325
     - 0.308
   * - Decoder page and run headers and bounds
     - 294
     - 4
     - Their own states (``PAGE_WAIT``, ``PAGE_CHECK``, ``RUN_WAIT``,
       ``RUN_CHECK`` and ``RUN_FLUSH``)
     - 0.85% at most
     - 0.459
     - 0.459
   * - Page-buffer valid bits
     - 128
     - 1
     - ``reset || start || return_valid || read_issue``
     - 4.60% (20.13%)
     - 0.182
     - 0.152
   * - Reader counters (``read_line``, ``lines_done``)
     - 64
     - 2
     - ``read_issue`` and ``fill_valid``, with reset and start
     - 2.83% (11.51%)
     - 0.098
     - 0.089
   * - Lane configuration copy
     - 74
     - 1
     - ``cfg_start`` (new)
     - 0.01%
     - 0.118
     - 0.118

In the top, with its own report (29.0 mW of cells):

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 32 12 14

   * - Group
     - Flops
     - Gates
     - Enable
     - Rate
     - Saving (mW)
   * - Output FIFO entries
     - 4,168
     - 8
     - ``in_valid`` and ``write_pointer``
     - 8.66%
     - 6.240
   * - Core configuration copy (``cfg_base`` and its kin)
     - 848
     - 1
     - ``take_start``
     - 0.01%
     - 1.357
   * - Admission port register
     - 324
     - 1
     - ``rid_valid && rid_ready`` (new)
     - 8.66%
     - 0.469
   * - Admission output register
     - 333
     - 1
     - ``accept`` (new)
     - 8.66%
     - 0.480
   * - Request state (``next_addr``, ``lines_left``)
     - 512
     - 16
     - ``start`` or the column's ``grant``
     - 0.31% and 1.23%
     - 0.791
   * - Core status snapshot
     - 81
     - 1
     - ``sts_req_sync && !sts_ack``
     - 1.18%
     - 0.126
   * - APB configuration registers (``pclk``)
     - 857
     - 1
     - ``write_ok && config_reg``, and APB reset
     - 7.29%
     - 0.090
   * - APB command copy (``pclk``)
     - 859
     - 1
     - ``write_ok && cmd_reg``
     - 0.32%
     - 0.096
   * - APB status copy (``pclk``)
     - 81
     - 1
     - ``sts_req && sts_ack_sync``
     - 16.53%
     - 0.007

The APB groups run at 100 MHz, so they save little. They are gated anyway,
because the register file is one write enable per register and the gate
replaces its hold multiplexers. One gate per register rather than one for the
file would cut the rate further, at the cost of 40 more gates.

The savings of the prefetch entries charge the three flag columns 16 gates of
their own, as the monitors count them. Sharing the offsets' gates, as
planned, saves 0.045 mW more, which the totals below leave out.

Groups left ungated
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Group
     - Flops
     - Rate, lane 0
     - Why it is left ungated
   * - Cursor take registers
     - 120
     - 71.35%
     - The cheap enable (the decoder's ``cursor_enable``) is high in 71% of
       the cycles. The exact one, ``take[0]``, at 25.93%, is the end of the
       cursor loop, the lane's critical path.
   * - Retire output register (``ret_data``)
     - 64
     - 69.31%
     - Loads for every retired tuple. The gate would save 0.031 mW.
   * - Decoder run position
     - 193
     - 73.26%
     - The state decode is high in most cycles. The registers change in only
       0.45% of the cycles, but the exact enable is the decoder's advance
       decision, a long path from the prefetch flags.
   * - Decoder pipeline (``queue_limit``, ``present_lines`` and kin)
     - 137
     - every cycle
     - No load enable. The values change in 26.38% of the cycles.
   * - Prefetch pipeline flags and choice registers
     - 176
     - every cycle, 98.77%
     - No useful enable.
   * - Prefetch arrival entries, staging done flags
     - 64
     - 9.18%, 5.34%
     - Four and eight flops a gate, below the rule. Together the gates
       would save 0.085 mW a lane.
   * - Strip stage, lane taps, tuple register (top)
     - 1,545
     - 69.31%
     - Load for every retired tuple. Together the gates would save about
       0.8 mW of the top's 29.0 mW.
   * - Request arbiter run registers (``left_after`` and kin, top)
     - 568
     - every cycle
     - No load enable. The values change in 2.59% of the cycles, so a new
       enable could save about 0.9 mW, left for a later change.
   * - Return check tags (top)
     - 56
     - 4.71%
     - Seven flops a gate.
   * - Control registers, counters and synchronizers
     - about 300 a lane
     - every cycle
     - Small. The synchronizers and reset pipeline must never be gated.

The clock gate
--------------

Every gate is one instance of the project's wrapper ``tru_icg``, one module
that holds the kit's integrated clock-gating cell ``ICGx1_ASAP7_75t_R``. Its
test enable (``SE``) is driven by ``scan_en``, so in ``shift`` every gate is
open and every flop shifts. The RTL instantiates the wrapper, and synthesis
infers no gates of its own: the synthesis script bars ``ICG*`` cells from
mapping, which leaves an instantiated cell as it is. The register-file wrappers
``tru_pb_ram`` and ``tru_win_ram`` hold one gate for each port, enabled by the
port's own enable (``write_enable``, ``read_enable``), so a port's clock pin
sees an edge exactly in the cycles where the port is used. The layout flow may
size a gate up within the same cell family.

The register files have no scan flops. In ``shift`` their port gates are open
too, so the macros see every clock edge with whatever enables the shifting
flops drive, exactly as in release 1.2. In capture (``scan_en`` low) each port
gate follows its functional enable, so a macro is clocked only where the
captured state asks for an access. Their contents are never observed by scan.

An ``ICGx1`` may drive 46 fF. One macro clock pin is 25 fF, so one gate drives
one port with its short wire. The flop groups of 300 flops or more need a
tree below the gate, which the clock-tree step builds.

Timing of the enables
---------------------

The gate's clock pin sits above the flops it feeds, by the gate's own delay
and the tree below it, so its clock edge arrives earlier than theirs. Its
enable must be settled before that earlier edge, less the latch's setup, so
it has less than a period. We keep every enable path short:

* The enable comes from a register, or from a register through one small
  decode (``fill_valid`` and ``fill_entry``, ``batch_valid`` and ``tail``,
  ``in_valid`` and ``write_pointer``).
* The register-file port gates take the port's enable, the same net as the
  macro's ``wen_in`` or ``ren_in``. These paths had 60 ps or more of slack at
  the macro pins in release 1.2 at SS, against the macro's 50 ps setup. On the
  first gated lane layout the worst gate enable has +47.5 ps at SS (a page
  buffer read gate, whose ``read_issue`` passes a 128-to-1 select and a 32-bit
  compare) and at least +89.9 ps of hold at FF. Should it run short, a flop
  can compute the read enable a cycle ahead.
* Each gate is placed next to its sinks.

Three planned enables come from lane ports: ``mrsp_valid`` (return input
register, 430 ps of input budget), ``rin_valid`` (chain register, 340 ps) and
``cfg_start`` (configuration copy, 300 ps). They leave 263 ps or more of the
693 ps before the flops' edge, less the gate's earlier clock. These three are
timed after placement before they are kept. If one misses, its group stays
ungated, which costs at most 1.39 mW a lane.

A gated register holds its value in the cycles where it loaded before. Where
the enable is new, its value may differ from release 1.2 in cycles where no
reader looks (``rout_row`` while ``rout_valid`` is low, for example). The
interface specification, section Appendix: partition interface, gives
``rout_*`` as the batch one cycle later, which a gated chain register still
does. The monitors count these changes outside the new enables, and the
testbench and the equivalence of the netlist with the new RTL cover the rest.

The rates in the tables are those of the exact enables, which the
register-file port gates take.

Clock tree
----------

The gates stay below the H-tree's taps. A lane's gates are inside the lane,
in its own tree from its clock pin, and the top's gates hang under the short
trees that leave the H-tree nodes for the strips. The H-tree and its tap
arrivals do not change.

The register-file port gates take the place of the buffer that each register
file had in release 1.2. Each gate sits beside its clock pin and is fed from
the net above the nearest leaf buffer of the lane tree, so that the macro sees
its edge about when the flops do. The tree builder never sees the gates or the
macros. For the register groups of the second step, each gate is a node of the
lane tree, which is balanced to the gated flops through the gate, so the gate's delay comes out
of the lane tree's 300 ps and the insertion limit of 640 ps is unchanged. The
tree step may clone a gate with many sinks (the line queue's entries of 512
flops, the FIFO's of 521) into copies on the same enable, each near its own
sinks. Gates on one enable may be merged where their sinks lie together,
such as the four decoder header gates.

Predicted power
---------------

The prediction scales the release build's per-instance figures by the
measured rates (``make activity-power``). It assumes:

* A register-file clock pin draws half its macro's internal power in the
  report (3.77 mW), in proportion to its port's rate when gated.
* A flop's internal power in the report falls in proportion to its gate's
  rate, down to 0.071 of its value with the gate closed. This and the gate's
  own power come from a probe of one ``ICGx1`` driving 32 ``SDFHx1`` flops at
  the typical corner, with a 20 ps clock slew: a flop 1.715 uW with its clock
  running and 0.071 uW behind a closed gate, the gate 0.943 uW closed and
  1.465 uW open.
* Each lane's own rates apply to the lane's report, which carries lane 0's
  activity.
* The enable logic, the hold multiplexers that the gates replace and the leaf
  clock buffers that stop with their gates are not counted. The last two only
  lower the power further.
* The fixed 3 mW a macro stays, as in the section Power.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power (mW)
     - Release 1.2
     - Gated, lane 0
     - Gated, worst lane (3)
   * - Register-file clock pins
     - 120.6
     - 11.7
     - 17.0
   * - Register-file fixed estimate
     - 48.0
     - 48.0
     - 48.0
   * - Flops, buffers and logic
     - 25.2
     - 13.5
     - 13.7
   * - Lane
     - 193.8
     - 73.3
     - 78.7

These are the figures of ``make activity-power`` on the sign-off power
reports of the release 1.2 build (its lane report is the same, byte for byte,
as release 1.1's). For the block, the eight lanes predict 73.1 to 78.7 mW,
600.4 mW together, and the top's own cells 18.8 mW (29.4 mW now), so about
619 mW. The targets are a lane at most 100 mW and the block at most 850 mW on
the workload. Both hold with room, but 108.9 mW of the 120.6 mW saved in
lane 0 is register-file clock-pin energy from the typical-only macro model,
and the fixed 48 mW a lane is itself an estimate. These figures are
estimates until the macro has a model with power
by access. The sign-off run of the gated design, with its own activity, will
replace them.

The first step gates the register-file ports alone. Its prediction keeps the
flops, buffers and logic at 25.2 mW, so a lane comes to about 84.9 mW in lane 0
(11.7 + 48.0 + 25.2) and 90.2 mW in lane 3. The sign-off power of the block
counts each lane with the lane's own run, which carries lane 0's activity, so
the block comes to about 8 x 84.9 + 29.4 = 709 mW. Both are estimates for the
same reason.

The lane's sign-off run of the first gated build read 84.6 mW, with the
register-file clock pins at 11.7 mW and each port group saving what its rate
predicted (run record "Power of the gated lane against release 1.2").

Memories and synchronizers
==========================

Both sit behind wrappers, as do the clock gates (``tru_icg``, section Clock
gating and power).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Wrapper
     - Contents
   * - ``tru_pb_ram``
     - Page buffer bank (``fakeregfile_128x64``)
   * - ``tru_win_ram``
     - Slice bank (``fakeregfile_64x64``)
   * - ``tru_sync``
     - Two-flop synchronizer
   * - ``tru_reset_sync``
     - Three-flop reset synchronizer for both edges

Scan flops have no asynchronous reset, so every flop outside the reset
synchronizers uses a synchronous reset. The macros have typical Liberty only,
and sign-off derates them by 10%. Timing figures that depend on them are
estimates.

Protocol models
===============

The return link (tags, credits, out-of-order returns, line release and core
reset) and the slot pipeline (admission credits, row-ID staging and write,
prefetch, value write, completion, retire read and reuse) are model-checked in
Murphi, at the smallest size where requests collide, with only the stalls and
priorities stated here. The document Protocol models describes both models,
what they leave out and what they found. The rules they added are in this
specification: the oldest-batch rule for row-ID writes and the prefetch that
uses the written pointer of the previous clock edge (section Slot window),
the least safe reuse margin of 2 cycles, of which the top keeps 3 (section
Slot reuse), and IDLE only after the credit path from the last release has
emptied (interface specification, section Commands and stream life cycle).
Each counterexample is a testbench case.

Open points
===========

* The requirement asks for one tuple a cycle as long as no column trails the
  leader by more than 512 rows. The usable window is 501 slots, so a column
  that trails by more than that stalls admission. Either the requirement is
  read as the usable window, or the window grows.

* Short batches and short runs lower the sustained rate, as the sections
  Slot window and Lane rate with short runs show. Whether the scan engine
  sends short batches back to back for long stretches, and how short the
  runs of real columns are, is not stated.

Targets
=======

All targets hold at SS, 0.63 V and 100 C unless noted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock
     - 1.4 GHz (714 ps) in ``func``
   * - APB clock
     - 100 MHz, asynchronous
   * - Scan shift
     - 100 MHz on both clocks in ``shift``
   * - Setup uncertainty
     - 21 ps
   * - Hold uncertainty
     - 10 ps, checked at SS and FF
   * - On-chip variation
     - 5%
   * - Insertion delay
     - At most 640 ps from the block clock pin to every flop and SRAM clock
       pin
   * - Skew
     - Within 120 ps
   * - H-tree tap arrivals
     - Within 20 ps of each other
   * - Hold buffers
     - Under 7% of cell area
   * - Port budgets
     - Memory request and return on the south edge, row-ID input on the west
       edge, tuple output on the east edge and APB on the north edge, as
       listed in the interface specification, section Top-level ports
   * - Outline
     - 2:1 rectangle, long side south
   * - Partition utilization
     - 63%
   * - Channels between partitions
     - At most 12 um, plain
   * - Routing layers
     - Partitions M1 to M5, top up to M7, M8 and M9 for power only
   * - SLVT cells
     - At most 32% of cells
   * - Static IR drop
     - Within 3% per rail, each macro taken at 3 mW
   * - Sustained output
     - One tuple a cycle (1.4 G tuples/s), with no column trailing the
       leader by more than 512 rows
   * - Retire path
     - At most 8 cycles, decision to tuple register

RTL freeze
==========

The RTL of both levels is frozen at commit 5d3493e, the change that lets an
inactive lane release stray returns undecoded. From there on, a change under
``rtl/`` needs a reason from a report, a review or a failing test, and its
commit message gives that reason. CI runs the sign-off command's coverage
check on both levels from the freeze on.

One such change has been made in the top. A stray return on the tag that an
active column reads next made the request arbiter and the return check count
a release that no request covered, so their counts went below zero and the
stream never went idle (``test=errors``, streams 104 to 108). Both counts now
stay at zero on such a release, as the interface specification, section
Errors, requires.

One change has been made in the lane. A prefetch entry's next-line flag was
computed from the previous entry's offset of the cycle before, even when that
entry had only just arrived and its old offset belonged to another slot or,
after a flush, to another run. The cursor then took a row of a later line as
the next line's row and read a wrong word (the case ``prefetch_flush``, run by
``test=review_r6``). The flag
is now cleared while the previous entry is arriving.

Release 1.3 adds clock gates, for power. The sign-off power report of release
1.2 put 120.6 mW of a lane's 193.8 mW on the register files' clock pins, which
toggle in every cycle while the page buffer's ports are used in 1.9% of the
workload's cycles and the window slice's in about 17.5% (section Clock gating
and power). Each register-file wrapper now clocks each port through a
``tru_icg`` gate enabled by that port's own enable, with ``scan_en`` on its test
enable. No register and no port changes its value in any cycle: a port whose
enable is low did nothing on its clock edge before.

Release 1.3 also changes the core control's two status counters. The top's
sign-off run of the gated build missed setup at SS by 0.8 ps on the path from
``sent_valid_q`` to bit 31 of the batch count, a 32-bit increment that
synthesis had built as one carry chain from the count enable, with every cell
already SLVT. Both counters (``TUPLES`` and ``BATCHES``) now count byte by
byte. A flag per byte is set while that byte reads all ones, so the carry into
a byte is the count enable ANDed with registered flags. The counts are the
same in every cycle, which the counter proof (``scripts/prove_counters.sh``)
shows for every input sequence, and the bench never counts past one byte.

Release 1.3 also mends two lane defects against the interface specification
in commit 83d7733: the run decoder's 40-bit page, run and queue ends, and a
second return in the two cycles after its line's release.
