Lane clock tree and routing
===========================

The lane (38,737 cells at M = 3) was taken from placement through the clock tree, repair, global and detailed
routing, fill and extraction at 714 ps, 4 threads.

==============================  =========  =================================================
stage                           run time   result
==============================  =========  =================================================
placement                       13 s       utilization 61.9%, setup +4.6 ps (ideal clocks)
clock tree and repair           26 s       tree 214 to 222 ps, 216 buffers; setup +16.1 ps, hold +8.2 ps
global route and repair         20 s       no overflow; setup +0.24 ps, hold +8.1 ps
detailed route                  1,436 s    54 router DRC violations left
final (fill, extraction)        7 s        SS setup +13.65 ps, hold +15.1 ps; FF setup +142.7 ps, hold +11.0 ps
==============================  =========  =================================================

The routed insertion is 194.4 ps mean at SS (187.1 to 214.6 ps, a spread of 27.5 ps) and 134.9 ps at FF, inside
the lane's 300 ps budget. Hold buffers are 3,779 cells and 312.7 um2, 4.47% of the standard-cell area. SLVT is
8.3% of cells. The worst setup path runs from ``width_code[0]`` into a prefetch entry's next-line flag
(12 cells, +13.6 ps).

The crowding at the slice came from the prefetch and retire logic, which mixes the read data of all four bank
columns in the middle channel and had to reach bank 1's pins round its corners:

===============================================================  ==========================================
floorplan step                                                   effect
===============================================================  ==========================================
slice corridor 10.8 to 16.2 um                                   short gcell edges 332 to 48, peak 167% to 144%
middle channel 11.4 um                                           global-route overflow on 283 edges to none
bank column 1 mirrored so that banks 1 and 2 face the middle     setup at global route -44 ps to about 0
1.08 um halo and 5 um soft blockages at the channel openings     router violations 1,007 to 451
repeated router passes with rip-up of the offending nets         451 to 54
===============================================================  ==========================================

The 54 violations left (16 shorts, 13 metal spacing, 19 end-of-line, 6 other) sit at the bank corners; more room
there is the next step. They are listed in the pending list, and the sign-off LVS finds 13 shorts from them.
The sign-off run on this lane was cut off before its verdict. Its gate-level and power runs stopped at the
testbench watchdog (400,000 cycles, no tuple), but the benches had been built from a testbench that changed while
the run went on: the old memory model read the new case files, whose column bases carry high address bits, so the
lanes got wrong lines and flagged PAGE. A fresh build of the synthesized lane netlist, run in lockstep with the RTL
lane, passes the workload with no output difference in any cycle. The whole run has to be repeated on an
unchanged tree.
