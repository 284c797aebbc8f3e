Clock gating and power
======================

Release 1.2 clocks every register and every register-file port on every cycle,
and the RTL has no clock gates. On the sustained-output workload
(``+test=workload``) the sign-off power is 193.8 mW a lane and 1,579 mW for the
block. Almost all of it is clock, and most of that lands on the register
files' clock pins, which toggle whether or not the port is used. The next
release gates each register-file port clock with that port's access, and the
clock of each register group that loads rarely enough for a gate to pay for
itself. This section plans that change from measured activity.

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
infers no gates of its own. The synthesis script now bars ``ICG*`` cells, so
the change must let the wrapper's instance through (kept and not touched)
while still barring inference.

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
* The page buffer's ports use registered enables. ``return_valid`` replaces
  ``return_write`` for the write gate (it differs only on a duplicate return,
  which the macro's own ``wen_in`` still blocks), and a new flop computes the
  read gate's enable a cycle ahead, because ``read_issue`` passes a 128-to-1
  select and a 32-bit compare.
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

The rates in the tables are those of the exact enables. Where a gate takes a
registered superset, such as the page buffer's ports, its rate is a little
higher.

Clock tree
----------

The gates stay below the H-tree's taps. A lane's gates are inside the lane,
in its own tree from its clock pin, and the top's gates hang under the short
trees that leave the H-tree nodes for the strips. The H-tree and its tap
arrivals do not change.

Within a lane, each gate is a node of the lane tree. The tree is balanced to
the gated flops and macro pins through the gate, so the gate's delay comes out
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
* The fixed 3 mW a macro stays, as in the specification's section Power.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power (mW)
     - Release 1.2
     - Gated, lane 0
     - Gated, worst lane (3)
   * - Register-file clock pins
     - 120.6
     - 11.8
     - 17.0
   * - Register-file fixed estimate
     - 48.0
     - 48.0
     - 48.0
   * - Flops, buffers and logic
     - 25.2
     - 13.7
     - 13.9
   * - Lane
     - 193.8
     - 73.5
     - 78.9

For the block, the eight lanes predict 73.3 to 78.9 mW, 602.3 mW together,
and the top's cells 19.4 mW, so 621.7 mW. The targets are a lane at most
100 mW and the block at most 850 mW on the workload. Both hold with room, but
108.8 mW of the 120.2 mW saved in lane 0 is register-file clock-pin energy
from the typical-only macro model, and the fixed 48 mW a lane is itself an
estimate. These figures are estimates until the macro has a model with power
by access. The sign-off run of the gated design, with its own activity, will
replace them.
