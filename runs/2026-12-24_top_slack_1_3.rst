Top setup of the gated build: the batch count and the retire region
===================================================================

The top's sign-off run in the release run of 4745688 failed slack by 0.8 ps at SS, on the path from
``u_ctl.sent_valid_q`` to ``u_ctl.batches[31]``. Synthesis had built the 32-bit increment
``batches + sent_valid_q`` as one carry chain from the count enable, 19 OR cells deep, all SLVT::

   u_ctl.sent_valid_q$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   0.5118
   _052792_/Y (OR5x1_ASAP7_75t_SL)                        0.6241
   ...
   _052867_/Y (AND2x2_ASAP7_75t_SL)                       1.1257
   slack (VIOLATED)                                      -0.0008

These runs were made in a working build of the release checkout, at the flow's pinned four threads, from 21:48
UTC on 2026-12-24. The lane is the one of the release run of 4745688 and did not change.

Counters
--------

Both status counters (``TUPLES`` and ``BATCHES``) now count byte by byte, with a registered flag per byte that
is set while the byte reads all ones, so the carry into a byte is the enable ANDed with flags. The counter proof
shows that the outputs of the core control are those of the plain increments for every input sequence (124 s),
and it finds a flag set one count late in frame 258. The bench passed all 12 runs. After layout the batch count
reads +133 ps at SS in the flow, and the cross-clock path from ``u_apb.cmd_enable`` is its worst.

Retire region
-------------

The first layout of the new netlist missed by far more than before, though nothing near the counters:

==========================  =================  ================  ===================
stage (worst setup, SS)     4745688 (release)  counters only     counters and region
==========================  =================  ================  ===================
placement                   -91.0 ps           -149.2 ps         -39.6 ps
global route                -26.5 ps           -130.0 ps         -28.5 ps
final (flow)                +0.8 ps            not routed        +4.4 ps
final hold (flow)           +5.3 ps            not routed        +1.8 ps
hold buffers, top           6.91%              not routed        4.9%
==========================  =================  ================  ===================

Its worst path ran from ``u_retire.pending_nonzero[0]`` to ``u_retire.pending[76]`` through 300 ps of
``BUFx12f`` repeaters. The placer had split the completion counters into two clusters, around x = 35 um and
x = 290 um (nonzero flags 0, 1, 2 and 8 west, 3 to 7 east), so the retire decision loop crossed 280 um twice in
one cycle. Repair stalled on that end and left others, such as ``u_admit.blocked`` at -130 ps in RVT cells,
where it gave up. The specification puts the retire decision in the middle of the north strip, and placement now
holds it there: the unit's registers, and every gate whose loads are all members (840 cells), go in an 80 um
wide inclusive region at the middle of the strip. The global-route gate stopped the run without the region,
and with it the run routed with no DRC violation and no overflow.

Flat timing
-----------

Flat timing of that layout passed 201 of 204 figures. The three failures are one path, ``u_lane3`` to
``scan_out[12]`` at -1.6 ps (func SS, lanes to ports)::

   u_lane3/output1352/Y (BUFx2_ASAP7_75t_L)       765.9
   rebuffer17255/Y (BUFx6f_ASAP7_75t_SL)          799.2
   output4660/Y (BUFx12f_ASAP7_75t_SL)            821.0
   scan_out[12] (out)                             825.1
   clock reconvergence pessimism       19.0  (reference u_lane1/u_stage.entry_row[2][2])
   slack (VIOLATED)                               -1.6

The lane's output buffer drives 30 um of wire (10.8 fF) to the top's first buffer, which the placer left near
the port. The flow's whole-block check read +4.5 ps on it because its reference, ``u_lane2/clk``, shares more of
the H-tree with lane 3 and lends 25.5 ps of reconvergence credit where flat timing gives 19.0. Two fixes were
tried from the routed database and dropped:

- Timing the outputs from the best lane pin of each half of the die, so that a lane's outputs take the other
  half's pin, made the whole-block check 11.6 ps stricter than flat timing on this path. Repair then changed
  nothing on it (it cannot move the lane's driver), and the top's final setup fell to -0.5 ps.
- Moving the first top buffer of each lane output that reaches a port along its row to the lane pin (8 cells)
  cut the path by 2.7 ps, but the SDC's own port reference moved to ``u_out_fifo.data_store[7][367]``, whose
  reconvergence credit is 8.6 ps against 19.0, and the top's final setup read -3.3 ps on the same path.

The port reference of the SDC and of flat timing is the register nearest the mean clock arrival, and its
reconvergence credit with a given launch moves by 10 ps from one layout to the next, so a change before repair
can cost more at the port than it gains on the wire.

The second trial also showed why the buffer sat where it did: the legalizer put it back at x = 262.9 um, just
west of the retire region's edge (263.5 um), and u_lane3's other three scan buffers sit there too. The region is
inclusive, but the legalizer keeps cells that are not members out of it, and lane 3's north pins lie under it.
The last ECO round now moves, after repair, the top's first buffer on each lane output that reaches a port along
its row to the lane pin (8 buffers), and a buffer whose new place lies in a region joins that region's group:

==========================  ================  ===================
figure                      region alone      with the move
==========================  ================  ===================
final setup (flow, SS)      +4.4 ps           +4.9 ps
final hold (flow)           +1.8 ps           +1.2 ps
scan_out[12], whole block   +4.5 ps           +9 ps or more
flat timing                 201 of 204        204 of 204
flat setup, func SS         -1.6 ps           +8.4 ps
flat lanes to ports, SS     -1.6 ps           +9.2 ps
flat hold, func FF          +2.0 ps           +1.7 ps
==========================  ================  ===================

Placement check
---------------

The top's sign-off run of the release run of f1c8889 (the layout with the region alone) stopped its placement
check with no verdict: ``check_placement`` in the open tools ended with ``vector::_M_range_check: __n (which is
1076) >= this->size() (which is 91)``. Run by hand on that database it fails the same way, and passes once the
retire region and its group are taken out. The final stage now takes them out after fill. The region steered
placement and the ECO only, no cell moves, and the final slack is unchanged.

Sign-off of the current layout
------------------------------

A sign-off run of the top with the move and without the region (``signoff run`` on this working build, from
02:40 UTC on 2026-12-25, read as far as its slack check) passed lock, rebuilt, placement, size, design,
structure, crossings, grid, parasitics, corners, lvs and equiv, and failed two checks on the request path:

======================================  ======================  ======================
sign-off figure                         flow (final stage)      sign-off
======================================  ======================  ======================
setup, func SS                          +4.9 ps                 -2.8 ps (11 ends)
hold, func FF                           +1.2 ps                 -8.2 ps (28 ends)
slew at SS, limit 320 ps                no violation            334.3 ps (8 pins)
======================================  ======================  ======================

The setup miss runs from ``u_req_skid.free_entries[1]`` to ``u_req_arb.next_addr``, the hold misses from
``mreq_ready`` to the skid's ``second`` register, and the slow pins are OAI22 inputs that
``u_req_arb.req_lines[1]`` reaches through a chain of buffers. All three sit between the request arbiter and
the south strip. The specification puts the arbiter in the middle of the north strip too, and the retire region
now holds that place, so the likely cause is the arbiter pushed off the middle, with longer wires to the skid
across the lane band. On the hold side, sign-off sees the skid's clock at FF about 19 ps later than the flow
does, with the port reference on ``u_rsp_check.lines_released[62]``, where the flow's final stage read +4.4 ps.
Neither cause is proved, and nothing is fixed yet. Release 1.2, without the region, passed all three checks.
