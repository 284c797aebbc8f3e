Lane routed clean
=================

The routed lane of 22:45 UTC kept 38 to 54 router DRC violations at the corners of its banks, which the
sign-off LVS traced as 13 shorts. We cleared them in two steps, and the second step came after the RTL freeze
had shown that the first result stood on a knife's edge.

First step: the bank pin edges
------------------------------

``net3252`` is ``raddr_in[1]`` of all eight page banks. Its markers sat at four bank corners at the same
heights (Corner Spacing and EOL keep-out against VSS on M4, at x 6.56 and 40.69 um, y 27.94 and 68.98 um). The
banks' M4 pins are 0.024 um long, and their supply rails begin 0.024 um (128x64) or 0.072 um (64x64) behind
them. Banks 0, 2, 4 and 6 stood 6 nm inside an M5 track, so a V4 from that track landed 19 nm short of the rail
end. The other markers, at the slice corners near (24.7, 225) and (40, 226) um, sat on the via stacks of M5
strap pairs that stood in front of or just inside the bank pin edges and closed the pin-access tracks.

Bank columns now move by up to a few sites to a clean track phase, the strap offset keeps every pair at least
1.6 um from every pin edge, and the ``clk`` pin takes a width from M5's width table (0.024 um, was 0.048).
Global-route overflow fell from 59 to 16 and the first router call from 580 to 790 violations to about 265;
the second call ended at 0, and detailed routing took 60 s in place of 1,436 s.

Second step: the read-data corners
----------------------------------

With the frozen RTL (commit 5d3493e, a small lane change) the same flow gave 1,106 violations after the first
call and 446 after the second, and the ECO stage, which rerouted every net within 1 to 4 um of a marker, made it
1,141. The markers clustered at x 15 to 45 um, y 218 to 236 um, at the foot of the upper slice row:

- The 64 ``rdata_out`` pins of a slice bank lie in the lowest 6.1 um of its pin edge, each with about 6.5 loads
  in the corridor below, so every read-data wire turns down round the bank's corner. The soft blockages at the
  channel mouths left the pin strip and the corner open, and repair and legalization had put 314 cells in them.
  At bank 1's corner, cells covered 56% of the area with 24.9 signal pins per um2.
- The placer counted on 95% of the routing tracks and saw the corridor at 0.90 of capacity, while the routed
  lane filled M4 to 65 to 82% across it and M3 and M5 to about 80% in the middle channel.
- One page bank's pin beside a supply rail took a V4 from an M5 track inside its edge, whose patch broke the
  rail spacing. That left 3 markers in every run.

Hard blockages now cover the free sites at each slice bank's read-data pins (2.5 um on the channel side, and
2.0 um under the bank), placement reads routing capacity cut by 0.3 on M2, 0.2 on M3 and M4 and 0.1 on M5
(global routing keeps its own settings, since the same cuts there cost 12 ps of setup), M5 is blocked over the
innermost 0.1 um of each page bank's pin edge, and the ECO stage reroutes only the nets at the markers and keeps a
round only if it lowers the count.

=================================================  ============  =============  ==========
run                                                 first call    second call    after ECO
=================================================  ============  =============  ==========
frozen RTL, first-step flow                         1,106         446            1,141
blockages at the read-data pins only                223           4
placement capacity cuts only                        338           3
both, without the M5 keep-out at page-bank pins     3             3              3
final flow, three runs with three grid versions     0                            0
final flow, placement seed 2 / seed 3               0 / 0
final flow, placement density 0.62 / 0.68           0 / 0
=================================================  ============  =============  ==========

Setup came out at +20.5 to +24.4 ps at SS, hold at +15.0 to +17.4 ps at SS and +10.0 to +11.2 ps at FF, hold
buffers at 3.7 to 4.0% of cell area and utilization at 61.0 to 61.1%, with the pins unchanged. The whole lane
flow takes about 4 minutes. The seed and density runs were tests of robustness, not settings, and stopped after
routing, so they have no final-corner timing.
