Register activity of the workload, for clock gating
==================================================

We measured how often each register group loads and each register-file port
is used in the sustained workload (``+test=workload``), to plan the clock
gating of the next release. Monitors in ``tests/activity/`` are bound to the
design's modules and the register-file models, so the testbench and the cases
stay as they are. ``make activity`` runs the workload in the simulator on one
thread with the monitors (3.4 s wall, 313 MB, from an empty cache). The
testbench passed as usual (``test workload: 6 checks, 8657 cycles, 0
failures``) and the monitors printed 361 count lines: 42 register groups in
every place they occur, two of them under a second candidate enable, and all
128 register files.

Checks of the counts
--------------------

The counts are compared with figures that the case file and the testbench
give on their own. Every register file saw 8,657 clock edges, the testbench's
own cycle count. Each lane's page buffer was written and read once per line
of its column's ``COL_LENGTH`` (164 to 915 lines), and its line queue loaded
as often. Each lane's chain and staging registers loaded 750 times and its
retire output 6,000 times, the batches and tuples of the case. Each slice
took 12,000 writes, a row ID and a value a row. No group with the RTL's own
enable changed without it.

``make activity-bad-input`` forces lane 3's ``output_valid`` high. The
testbench still passes, because the retire output is read only when valid,
but the check fails::

    mismatch: tru_tb.dut.u_lane3.u_slice.u_activity_output loads: 8657, expected 6000
    ACTIVITY FAIL

The flop count of every group agrees with the release build's power report
grouped by instance name (for example 4,096 in the line queue, 1,388 in
staging, 4,168 in the output FIFO).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 16

   * - Group or port
     - Flops
     - Rate, lane 0
     - Highest lane
   * - Page-buffer write and read ports
     - macro
     - 1.89%
     - 10.57%
   * - Window-slice write port
     - macro
     - 17.33%
     - 17.33%
   * - Window-slice read port
     - macro
     - 17.85%
     - 17.89%
   * - Line queue (8 entries)
     - 4,096
     - 0.24%
     - 1.32%
   * - Row-ID staging entries (4)
     - 1,388
     - 2.17%
     - 2.17%
   * - Return input register
     - 519
     - 1.89%
     - 10.57%
   * - Row-ID chain register
     - 333
     - 8.66%
     - 8.66%
   * - Unpacker word and value stages
     - 547
     - 25.93%
     - 29.88%
   * - Cursor take registers (cursor enable)
     - 120
     - 71.35%
     - 71.70%
   * - Output FIFO entries (top)
     - 4,168
     - 8.66%
     -
   * - Tuple register (top, RTL enable)
     - 521
     - 99.99%
     -
   * - APB configuration registers (top, ``pclk``)
     - 857
     - 7.29%
     -

The specification's draft section Clock gating and power has every group.
The page buffer's rate is 1.89% in lane 0 only. It follows the stream length,
and lane 3 (915 lines) reaches 10.57%. The lane's sign-off power report was
made with lane 0's activity, so it understates the other lanes a little.

``make activity-power`` then scales the per-instance power of the sign-off
reports by these rates, with a gate's own cost from a probe of one ``ICGx1``
behind 32 flops in the open timer. On the reports of the release 1.2 build
(``POWER_LANE`` and ``POWER_TOP`` set to its ``power/instances.tsv``; the lane's
equals release 1.1's byte for byte), gating every group whose saving is
positive takes a lane from 193.8 mW to 73.1 to 78.7 mW (lane 0 73.3 mW) and the
block to about 619 mW. A first pass on release 1.1's top report read 621.7 mW.
These are estimates: 108.9 mW of the 120.6 mW saved in lane 0 is register-file
clock-pin energy from a typical-only model.

Not done
--------

* No RTL was changed and nothing was synthesized, placed or signed off with
  gates. The enable timing, the gate placement and the tree are planned only.
* The monitors ran in the simulator alone, not in the sign-off's own bench
  build, and only on the workload. Other tests were not counted.
* The savings leave out the enable logic, the removed hold multiplexers and
  the leaf clock buffers behind closed gates.
* No count was compared by hand on a short test. The counts were checked
  against the case file and the testbench's figures instead.
