Power of release 1.2 by cell kind and by unit
=============================================

This is the baseline of the clock-gating work that the specification plans (section Clock gating and power).
It breaks down the sign-off power of the release 1.2 build, commit 1da4f640029583c429931797f2ddcf2e0c720660,
built and signed off by ``make release``. Its lane sign-off run started at 07:48 UTC and its top run at 09:04
UTC on 2026-12-24, and both gave SIGNOFF PASS. The power is that of the sustained-output workload
(``+test=workload``) in mode ``func`` at the typical corner, with every pin annotated (205,801 in the lane,
217,210 in the top). The power checks of the two reports read::

    tru_lane  total  193.8 mW on the run test=workload, mode func, corner TT
    tru       total  1580 mW on the run test=workload, mode func, corner TT
    tru       note   each tru_lane counts with the 193.8 mW of its own run

How the tables are made
-----------------------

The tables below are printed by ``scripts/power_breakdown.py``, through ``make power-breakdown`` with
``POWER_LANE_DIR`` and ``POWER_TOP_DIR`` set to the build's sign-off folders (``signoff/tru_lane`` and
``signoff/tru``), and are copied here as printed. The script reads each level's per-instance power report and
its ``report.json``. Every sum must come within 0.1 mW of the report's own figures (total, internal,
switching, leakage, clock, sequential and macro power), and an unreadable line, a missing file or column, or
an instance that no rule places stops it. ``make power-breakdown-bad-input`` feeds it ten bad inputs made from
these runs (among them a figure that is not a number and a lane total 1 mW off), and it fails on each for the
reason that was planted.

The rows are derived as follows:

* Register-file clock pins. The register-file Liberty beside the report gives ``rclk`` and ``wclk`` a fixed
  1.345 pJ an edge, with no dependence on slew or on the port's enable. Release 1.2 has no clock gates, so each
  pin sees both edges of every 0.714 ns cycle and draws 3.767 mW, 120.56 mW for the 32 pins of a lane. The
  rest of the macros' internal power (0.08 mW) and the switching of their outputs (0.11 mW) make up "other
  power".
* Fixed estimate. The report's macro power less what the macros' own cells draw, 48.0 mW, which is the 3 mW a
  macro of the lane's sign-off power settings.
* Flops. The report gives one internal figure a flop, so the share of its clock pin cannot be split off.
* Clock tree. By name: ``clkbuf_*`` from the clock-tree step, ``htree_*`` and ``top_clock_*`` from the H-tree
  script, and the 16 buffers that the lane's clock-tree script adds in front of the register files, named
  after their bank. At both levels these come to exactly the report's clock power (7.227 and 9.370 mW), which
  is the timer's own count of the cells on the clock network, so the rule misses no clock cell and takes no
  other.
* Hold buffers (``hold*``), repeaters and port buffers, by the names that the layout steps give them.
* Units. The first part of the instance name. Cells that synthesis numbered carry no unit name and get a row
  of their own, as do the lane's own registers in ``tru_lane`` (``rout_*``, the configuration copy and
  status). The register-file clock buffers are counted with the clock tree.

Lane
----

================================  =======  =======  ======  ======================================================================
Cells                             Count    mW       Share   Notes
================================  =======  =======  ======  ======================================================================
Register files, clock pins        16       120.560  62.2%   32 pins at 1.345 pJ an edge (Liberty), 2 edges every 0.714 ns
Register files, other power       16       0.190    0.1%    internal power of the other pins, switching of the outputs
Register files, fixed estimate    16       48.000   24.8%   3.00 mW a macro, macro_power_mw less the macros' cells
Scan flops                        8,692    14.112   7.3%    clock pin not separable, one internal figure a flop
Clock-tree buffers and inverters  222      7.218    3.7%    206 clkbuf_*, 16 register-file clock buffers
Hold buffers                      3,448    0.088    0.0%    hold*
Repeaters and port buffers        4,893    0.476    0.2%    rebuffer, fanout, load_slew, max_cap, input, output, scan port buffers
Other buffers and inverters       9,720    0.251    0.1%    synthesized, or remap*
Combinational logic               20,888   0.761    0.4%
Fill, taps and ties               198,190  0.000    0.0%
Leakage                           246,069  2.138    1.1%    every cell, 2.062 mW of it in the register files
Total                             246,069  193.794  100.0%
================================  =======  =======  ======  ======================================================================

==============================  =======  =======  ======  ======================================================================
Unit                            Count    mW       Share   Notes
==============================  =======  =======  ======  ======================================================================
u_pbuf                          5,333    68.877   35.5%   8 register files, 60.280 mW of it on their clock pins
u_slice                         598      61.615   31.8%   8 register files, 60.280 mW of it on their clock pins
register-file fixed estimate    16       48.000   24.8%   3.00 mW a macro, macro_power_mw less the macros' cells
clock tree                      222      7.227    3.7%    206 clkbuf_*, 16 register-file clock buffers
u_stage                         1,448    2.381    1.2%
u_decoder                       689      1.133    0.6%
u_unpack                        561      1.035    0.5%
u_prefetch                      560      0.960    0.5%
logic without a unit name       29,330   0.950    0.5%    numbered by synthesis
tru_lane, own registers         419      0.699    0.4%
layout repair and port buffers  9,619    0.690    0.4%    hold, rebuffer, fanout, load_slew, max_cap, remap, input, output, scan
u_cursor                        132      0.228    0.1%
fill and taps                   197,158  0.000    0.0%
Total                           246,069  193.794  100.0%
==============================  =======  =======  ======  ======================================================================

Top
---

The eight lanes are one row, each counted with the lane's own run. Without them the top's cells draw
29.385 mW.

================================  =======  ========  ======  ======================================================================
Cells                             Count    mW        Share   Notes
================================  =======  ========  ======  ======================================================================
Lanes                             8        1550.354  98.1%   tru_lane at 193.794 mW each, from its own run
Scan flops                        11,432   17.144    1.1%    clock pin not separable, one internal figure a flop
Plain flops                       6        0.005     0.0%    clock pin not separable, one internal figure a flop
Clock-tree buffers and inverters  483      9.354     0.6%    363 clkbuf_*, 15 htree_*, 105 top_clock_*
Hold buffers                      5,398    0.055     0.0%    hold*
Repeaters and port buffers        10,742   1.673     0.1%    rebuffer, fanout, load_slew, max_cap, input, output, scan port buffers
Other buffers and inverters       11,479   0.430     0.0%    synthesized, or remap*
Combinational logic               16,315   0.550     0.0%
Fill, taps and ties               221,439  0.000     0.0%
Leakage                           277,294  0.173     0.0%    every cell but the lanes
Total                             277,302  1579.739  100.0%
================================  =======  ========  ======  ======================================================================

==============================  =======  ========  ======  ======================================================================
Unit                            Count    mW        Share   Notes
==============================  =======  ========  ======  ======================================================================
u_lane0 to u_lane7              8        1550.354  98.1%   tru_lane at 193.794 mW each, from its own run
clock tree                      483      9.370     0.6%    363 clkbuf_*, 15 htree_*, 105 top_clock_*
u_out_fifo                      4,702    8.237     0.5%
u_req_arb                       1,360    2.273     0.1%
layout repair and port buffers  16,833   1.891     0.1%    hold, rebuffer, fanout, load_slew, max_cap, remap, input, output, scan
u_ctl                           1,094    1.858     0.1%
u_admit                         770      1.297     0.1%
u_ret_path                      562      1.160     0.1%
gen_tap[*]                      600      1.158     0.1%
logic without a unit name       27,102   0.964     0.1%    numbered by synthesis
u_rsp_check                     211      0.368     0.0%
u_retire                        169      0.340     0.0%
u_apb                           1,840    0.220     0.0%
u_req_skid                      104      0.206     0.0%
u_reset                         26       0.043     0.0%
fill and taps                   221,438  0.000     0.0%
Total                           277,302  1579.739  100.0%
==============================  =======  ========  ======  ======================================================================

What dominates
--------------

Most of the power goes into clock edges that change nothing. In the lane, 120.56 mW (62%) is drawn by the
register files' clock pins, which toggle in every cycle whether or not their port is used. In lane 0's
activity, which the lane's report carries, the page buffer's ports are used in 1.89% of the cycles, the
slice's write port in 17.33% and its read port in 17.85% (record Register activity of the workload, for clock
gating). Charged at those rates, about 109 mW of the 120.56 mW falls on edges of idle ports, 59.1 mW in the
page buffer and 49.7 mW in the slice.

The fixed estimate of 48 mW (25%) does not follow the activity, and no gate changes it. The scan flops draw
14.1 mW (7.3%), most of it on their clock pins. The largest groups load rarely: the line queue's 4,096 flops in
``u_pbuf`` (6.37 mW) load in 0.24% of the cycles, and the staging entries' 1,388 flops in ``u_stage``
(2.28 mW) in 2.17%. The clock tree that drives all of these takes 7.2 mW (3.7%), and logic, repeaters and
hold buffers together stay under 2 mW.

In the top, the lanes are 98.1% of the block. Of the top's own 29.4 mW, the flops draw 17.1 mW and the
H-tree and clock trees 9.4 mW. The output FIFO is the largest unit at 8.24 mW, 28% of the top's own cells,
and its 4,168 entry flops (7.19 mW) load in 8.66% of the cycles. Over the block, the register-file clock pins
take 8 x 120.56 = 964.5 mW (61%) and the fixed estimate 384 mW (24%).

The specification's lane table by cell kind (section Clock gating and power) sums to 191.6 mW, not 193.8. It
counts the register files' whole internal power (120.64 mW) as clock pins and leaves out their leakage
(2.06 mW) and output switching (0.11 mW). Its other rows agree with these within 0.1 mW once the standard
cells' leakage is added back.

What the figures rest on
------------------------

* The register files have a typical-only model with a fixed energy a clock edge and 128.9 uW of leakage, and
  the fixed 3 mW a macro is an estimate, because the model has no power data. 170.8 mW of a lane (88%) and
  1,366 mW of the block (86.5%) rest on them and are estimates. The lane's report notes this itself::

      the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if
      anything, so power and IR drop are estimates

* Activity comes from a simulation without cell delays, which leaves out glitch power (a note of both
  reports). Only the typical corner was computed.
* The lane's report carries lane 0's activity, and the top counts all eight lanes at that figure. Lanes with
  longer streams (lane 3 reaches a page-buffer rate of 10.57%) draw a little more in their flops and logic.
  Their register files draw the same, because the macro model ignores the port's enable.

Not read or not done
--------------------

* Nothing was built, simulated or signed off. Only the two power reports, their ``report.json`` and the
  register-file Liberty beside the lane's report were read. The sign-off activity file, the per-pin power
  and the parasitics were not.
* The flops' clock-pin share is not separated.
* The logic that synthesis numbered (0.95 mW in the lane, 0.96 mW in the top) is not given to units, which
  would need the netlist's connections.
* The ``remap*`` cells appear between the synthesized and the final netlist and are counted with the layout
  repair. Which step names them was not traced.
