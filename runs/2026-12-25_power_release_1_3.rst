Power of release 1.3 by cell kind and by unit
=============================================

The sign-off power of release 1.3, broken down as for release 1.2 (run record "Power of release 1.2 by cell kind
and by unit"). The inputs are the sign-off folders of the release run of commit cc6fda1 (``make release`` on a
clean clone, started 15:19 UTC on 2026-12-25, both levels SIGNOFF PASS; run record "Release run of cc6fda1"):
each level's per-instance power report, its ``report.json``, the register-file Liberty beside it and the
lane's activity file. The power is that of the sustained-output workload (``+test=workload``) in mode ``func``
at the typical corner.

How the tables are made
-----------------------

The tables are printed by ``scripts/power_breakdown.py`` (commit 4e8eca1, which places the top's
``hold_tag_*`` hold buffers and the ``wire*`` repeaters that the release 1.3 flow makes), through::

    make power-breakdown POWER_LANE_DIR=<build>/signoff/tru_lane POWER_TOP_DIR=<build>/signoff/tru

and are copied here as printed. Every sum came within 0.1 mW of the report's own figures::

    tru_lane: 244,414 instances, sign-off verdict PASS, power_mw 84.457
    reconciled within 0.1 mW: cell kinds 84.457 (power_mw), units 84.457 (power_mw), internal 28.636 (internal_power_mw), switching 5.692 (switching_power_mw), leakage 2.129 (leakage_power_mw), clock-tree names and gates 6.676 (clock_power_mw), flops 14.175 (sequential_power_mw)
    tru: 275,567 instances, sign-off verdict PASS, power_mw 704.739, 29.083 mW without the lanes
    reconciled within 0.1 mW: cell kinds 704.739 (power_mw), units 704.739 (power_mw), internal 21.194 (internal_power_mw), switching 7.751 (switching_power_mw), leakage 0.139 (leakage_power_mw), clock-tree names 9.140 (clock_power_mw), flops 17.210 (sequential_power_mw)

``make power-breakdown-bad-input`` on the same folders caught all 15 planted faults (15 caught, 0 missed).
The release 1.2 folders that the script's baseline columns read are not on this machine, so the comparison
with release 1.2 below was computed from the tables of the release 1.2 record, not by the script.

Lane
----

================================  =======  ======  ======  ===============================================================================================
Cells                             Count    mW      Share   Notes
================================  =======  ======  ======  ===============================================================================================
Register files, clock pins        16       11.727  13.9%   32 pins at 1.345 pJ an edge (Liberty), each at its own rate (activity), 9.73% of clk on average
Register files, other power       16       0.190   0.2%    internal power of the other pins, switching of the outputs
Register files, fixed estimate    16       48.000  56.8%   3.00 mW a macro, macro_power_mw less the macros' cells
Scan flops                        8,711    14.171  16.8%   clock pin not separable, one internal figure a flop
Clock-tree buffers and inverters  214      6.560   7.8%    214 clkbuf_*
Clock gates                       32       0.106   0.1%    32 ICGx5_ASAP7_75t_SL, by unit with the clock tree
Hold buffers                      3,678    0.104   0.1%    hold*, hold_tag_*
Repeaters and port buffers        5,277    0.505   0.6%    rebuffer, fanout, load_slew, max_cap, wire, input, output, scan port buffers
Other buffers and inverters       9,771    0.242   0.3%    synthesized, or remap*
Combinational logic               20,846   0.724   0.9%
Fill, taps and ties               195,869  0.000   0.0%
Leakage                           244,414  2.129   2.5%    every cell, 2.062 mW of it in the register files
Total                             244,414  84.457  100.0%
================================  =======  ======  ======  ===============================================================================================

==============================  =======  ======  ======  ============================================================================
Unit                            Count    mW      Share   Notes
==============================  =======  ======  ======  ============================================================================
register-file fixed estimate    16       48.000  56.8%   3.00 mW a macro, macro_power_mw less the macros' cells
u_slice                         598      11.922  14.1%   8 register files, 10.586 mW of it on their clock pins
u_pbuf                          5,349    9.765   11.6%   8 register files, 1.141 mW of it on their clock pins
clock tree                      246      6.676   7.9%    214 clkbuf_*, 32 clock gates
u_stage                         1,448    2.381   2.8%
u_decoder                       692      1.140   1.3%
u_unpack                        561      1.030   1.2%
u_prefetch                      560      0.957   1.1%
logic without a unit name       28,935   0.895   1.1%    numbered by synthesis
layout repair and port buffers  10,637   0.731   0.9%    hold, rebuffer, fanout, load_slew, max_cap, wire, remap, input, output, scan
tru_lane, own registers         419      0.729   0.9%
u_cursor                        132      0.229   0.3%
fill and taps                   194,837  0.000   0.0%
Total                           244,414  84.457  100.0%
==============================  =======  ======  ======  ============================================================================

=======  ====  ====  ======  ======
Unit     Pin   Pins  Rate    mW
=======  ====  ====  ======  ======
u_pbuf   rclk  8     1.89%   0.570
u_pbuf   wclk  8     1.89%   0.570
u_slice  rclk  8     17.82%  5.370
u_slice  wclk  8     17.31%  5.216
All            32    9.73%   11.727
=======  ====  ====  ======  ======

Top
---

The eight lanes are one row, each counted with the lane's own run. Without them the top's cells draw
29.083 mW.

================================  =======  =======  ======  ============================================================================
Cells                             Count    mW       Share   Notes
================================  =======  =======  ======  ============================================================================
Lanes                             8        675.655  95.9%   tru_lane at 84.457 mW each, from its own run
Scan flops                        11,438   17.196   2.4%    clock pin not separable, one internal figure a flop
Plain flops                       6        0.005    0.0%    clock pin not separable, one internal figure a flop
Clock-tree buffers and inverters  446      9.126    1.3%    322 clkbuf_*, 15 htree_*, 109 top_clock_*
Hold buffers                      6,912    0.109    0.0%    hold*, hold_tag_*
Repeaters and port buffers        9,850    1.479    0.2%    rebuffer, fanout, load_slew, max_cap, wire, input, output, scan port buffers
Other buffers and inverters       11,369   0.396    0.1%    synthesized, or remap*
Combinational logic               16,625   0.634    0.1%
Fill, taps and ties               218,913  0.000    0.0%
Leakage                           275,559  0.139    0.0%    every cell but the lanes
Total                             275,567  704.739  100.0%
================================  =======  =======  ======  ============================================================================

==============================  =======  =======  ======  ============================================================================
Unit                            Count    mW       Share   Notes
==============================  =======  =======  ======  ============================================================================
u_lane0 to u_lane7              8        675.655  95.9%   tru_lane at 84.457 mW each, from its own run
clock tree                      446      9.140    1.3%    322 clkbuf_*, 15 htree_*, 109 top_clock_*
u_out_fifo                      4,702    8.245    1.2%
u_req_arb                       1,360    2.273    0.3%
u_ctl                           1,100    1.854    0.3%
layout repair and port buffers  18,026   1.787    0.3%    hold, rebuffer, fanout, load_slew, max_cap, wire, remap, input, output, scan
u_admit                         770      1.306    0.2%
u_ret_path                      562      1.216    0.2%
gen_tap[*]                      600      1.178    0.2%
logic without a unit name       26,731   0.947    0.1%    numbered by synthesis
u_rsp_check                     211      0.355    0.1%
u_retire                        169      0.330    0.0%
u_apb                           1,840    0.220    0.0%
u_req_skid                      104      0.190    0.0%
u_reset                         26       0.041    0.0%
fill and taps                   218,912  0.000    0.0%
Total                           275,567  704.739  100.0%
==============================  =======  =======  ======  ============================================================================

Top against release 1.2
-----------------------

Differences of the top's rows from the release 1.2 record (mW):

================================  ===========  ===========  ==========
Cells                             Release 1.2  Release 1.3  Difference
================================  ===========  ===========  ==========
Lanes                             1550.354     675.655      -874.699
Scan flops                        17.144       17.196       +0.052
Plain flops                       0.005        0.005        +0.000
Clock-tree buffers and inverters  9.354        9.126        -0.228
Hold buffers                      0.055        0.109        +0.054
Repeaters and port buffers        1.673        1.479        -0.194
Other buffers and inverters       0.430        0.396        -0.034
Combinational logic               0.550        0.634        +0.084
Leakage                           0.173        0.139        -0.034
Total                             1579.739     704.739      -875.000
Without the lanes                 29.385       29.083       -0.302
================================  ===========  ===========  ==========

All of the block's saving is in the lanes: 8 x (193.794 - 84.457) = 874.7 mW, and of each lane's 109.3 mW,
108.8 mW is the register files' clock pins, which now toggle only with their port's enable. The top's own
cells draw 0.3 mW less. Its clock tree has 446 cells against 483 and draws 0.23 mW less, and its hold
buffers went from 5,398 to 6,912 (the 29 ``hold_tag_*`` buffers among them), which adds 0.05 mW. The output
FIFO (8.245 mW) is still the largest unit of the top. The top has no clock gate.

In the lane, the fixed estimate of 48 mW (3 mW a register file, which no gate changes) is now 56.8% of the
lane, and the register files' clock pins 13.9%. The scan flops (14.2 mW) and the clock tree (6.7 mW) come
next. The register groups that the specification plans as the second step of clock gating (section Clock
gating and power) are not gated, so the flops still see every clock edge.

What the figures rest on
------------------------

* As in release 1.2: the register files' typical-only model and the fixed 3 mW a macro are estimates, and
  61.98 mW of a lane (73.4%) rests on them (clock pins 11.727, other power 0.190, fixed estimate 48.000 and
  their leakage 2.062). The activity comes from a simulation without cell delays, which leaves out glitch power, and only
  the typical corner was computed.
* The lane's report carries lane 0's activity, and the top counts all eight lanes at that figure. Lanes with
  longer streams draw more: lane 3's page buffer ports run at 10.57% of the edges against lane 0's 1.89%
  (specification, section Clock gating and power), which at 1.345 pJ an edge (3.767 mW a pin at every edge)
  would add about 5.2 mW on its 16 page-buffer clock pins. This is an estimate from the rates, not a run.

Not read or not done
--------------------

* Nothing was built, simulated or signed off for this record. Only the two levels' sign-off power reports,
  their ``report.json``, the register-file Liberty and the lane's activity file were read.
* The flops' clock-pin share is not separated, and the logic that synthesis numbered is not given to units.
