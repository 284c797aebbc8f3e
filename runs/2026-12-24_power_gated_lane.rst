Power of the gated lane against release 1.2
============================================

The lane's sign-off run in the release run of the gated design (commit 4745688, started 17:06 UTC on
2026-12-24, verdict FAIL on gatesim alone) gives the power of the lane with its 32 register-file port gates.
The tables are printed by ``scripts/power_breakdown.py`` on that run's sign-off folder with ``--baseline`` set to
the lane's sign-off folder of the release 1.2 build, and are copied here as printed. The top's run of the same
build had not ended, so the block's figure is not here.

Leakage is in a row of its own in the first table and with each unit's cells in the second. The rates in the
last table are against ``clk``.

By cell kind
------------

================================  =======  ======  ======  ==============  ===========  ==========  ===============================================================================================
Cells                             Count    mW      Share   Baseline count  Baseline mW  Difference  Notes
================================  =======  ======  ======  ==============  ===========  ==========  ===============================================================================================
Register files, clock pins        16       11.727  13.9%   16              120.560      -108.833    32 pins at 1.345 pJ an edge (Liberty), each at its own rate (activity), 9.73% of clk on average
Register files, other power       16       0.183   0.2%    16              0.190        -0.008      internal power of the other pins, switching of the outputs
Register files, fixed estimate    16       48.000  56.8%   16              48.000       +0.000      3.00 mW a macro, macro_power_mw less the macros' cells
Scan flops                        8,692    14.150  16.7%   8,692           14.112       +0.039      clock pin not separable, one internal figure a flop
Clock-tree buffers and inverters  216      6.586   7.8%    222             7.218        -0.632      216 clkbuf_*
Clock gates                       32       0.103   0.1%                                 +0.103      32 ICGx5_ASAP7_75t_SL, by unit with the clock tree
Hold buffers                      3,563    0.098   0.1%    3,448           0.088        +0.010      hold*
Repeaters and port buffers        5,015    0.519   0.6%    4,893           0.476        +0.043      rebuffer, fanout, load_slew, max_cap, input, output, scan port buffers
Other buffers and inverters       9,868    0.266   0.3%    9,720           0.251        +0.015      synthesized, or remap*
Combinational logic               20,872   0.772   0.9%    20,888          0.761        +0.011
Fill, taps and ties               196,351  0.000   0.0%    198,190         0.000        +0.000
Leakage                           244,625  2.154   2.5%    246,069         2.138        +0.015      every cell, 2.062 mW of it in the register files
Total                             244,625  84.557  100.0%  246,069         193.794      -109.237
================================  =======  ======  ======  ==============  ===========  ==========  ===============================================================================================

By unit
-------

==============================  =======  ======  ======  ==============  ===========  ==========  ======================================================================
Unit                            Count    mW      Share   Baseline count  Baseline mW  Difference  Notes
==============================  =======  ======  ======  ==============  ===========  ==========  ======================================================================
register-file fixed estimate    16       48.000  56.8%   16              48.000       +0.000      3.00 mW a macro, macro_power_mw less the macros' cells
u_slice                         598      11.912  14.1%   598             61.615       -49.702     8 register files, 10.586 mW of it on their clock pins
u_pbuf                          5,333    9.740   11.5%   5,333           68.877       -59.137     8 register files, 1.141 mW of it on their clock pins
clock tree                      248      6.700   7.9%    222             7.227        -0.528      216 clkbuf_*, 32 clock gates
u_stage                         1,448    2.382   2.8%    1,448           2.381        +0.001
u_decoder                       689      1.138   1.3%    689             1.133        +0.005
u_unpack                        561      1.033   1.2%    561             1.035        -0.002
logic without a unit name       29,043   0.981   1.2%    29,330          0.950        +0.031      numbered by synthesis
u_prefetch                      560      0.957   1.1%    560             0.960        -0.003
layout repair and port buffers  10,275   0.750   0.9%    9,619           0.690        +0.060      hold, rebuffer, fanout, load_slew, max_cap, remap, input, output, scan
tru_lane, own registers         419      0.732   0.9%    419             0.699        +0.033
u_cursor                        132      0.231   0.3%    132             0.228        +0.003
fill and taps                   195,319  0.000   0.0%    197,158         0.000        +0.000
Total                           244,625  84.557  100.0%  246,069         193.794      -109.237
==============================  =======  ======  ======  ==============  ===========  ==========  ======================================================================

Register-file clock pins by bank group
--------------------------------------

=======  ====  ====  ======  ======  =============  ===========  ==========
Unit     Pin   Pins  Rate    mW      Baseline rate  Baseline mW  Difference
=======  ====  ====  ======  ======  =============  ===========  ==========
u_pbuf   rclk  8     1.89%   0.570   100.00%        30.140       -29.570
u_pbuf   wclk  8     1.89%   0.570   100.00%        30.140       -29.570
u_slice  rclk  8     17.82%  5.370   100.00%        30.140       -24.770
u_slice  wclk  8     17.31%  5.216   100.00%        30.140       -24.924
All            32    9.73%   11.727  100.00%        120.560      -108.833
=======  ====  ====  ======  ======  =============  ===========  ==========

Against the prediction
----------------------

The specification's section Clock gating and power predicted 84.9 mW for lane 0 with only the register-file
ports gated. The run reads 84.6 mW.

==================================  =========  ========
part                                predicted  measured
==================================  =========  ========
register-file clock pins            11.7 mW    11.73 mW
page-buffer write ports, saving     29.56 mW   29.57 mW
page-buffer read ports, saving      29.56 mW   29.57 mW
window-slice write ports, saving    24.94 mW   24.92 mW
window-slice read ports, saving     24.78 mW   24.77 mW
flops, buffers, gates and logic     25.2 mW    24.65 mW
lane                                84.9 mW    84.56 mW
==================================  =========  ========

Every port group saves what its rate predicted, since the macro's clock-pin energy is fixed per edge and the
run's rates (1.89%, 17.31% and 17.82%) are those of the activity record. The rest comes out 0.55 mW under the
prediction, because the 16 register-file clock buffers (0.63 mW) went with the gates, which draw 0.10 mW. The
flops draw 0.04 mW more than before. No flop group is gated yet, so no flop saving was predicted for this step.

Both figures rest on the register files' typical-only model and on the fixed 3 mW a macro (48 mW of the 84.6),
and the activity comes from a zero-delay run, so glitch power is left out.
