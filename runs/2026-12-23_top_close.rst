Top closed after routing, and its final stage
=============================================

The routed top of the CI rehearsal (22:46 UTC) missed setup by 50 to 94.5 ps at SS and hold by 4.1 to 8.2 ps at
FF. The worst setup paths ran from ``mreq_ready`` into ``u_req_skid.head[*]``::

    411.0  801.0   clock network delay (propagated), input external delay 390
      4 hold buffers, then 12 cells                              1064.8 data arrival time
    341.7 1055.7   clock network delay at u_req_skid.head[3]/CLK   -49.0 slack (VIOLATED)

Three causes stacked up. The skid's flops were clocked 70 ps before the lanes' registers (341.7 against about
411 ps), because the top's trees were balanced at SS only and the relay trees are mostly long wire. The port
budgets count from the mean arrival of the top's registers, which sat about 30 ps early at FF, so hold repair
buffered every ``mrsp_data`` path and ``mreq_ready``. Hold was also repaired once at the clock-tree stage on
placement estimates, before the trees were balanced on routed wires.

The flow now builds the top's trees from SLVT buffers, as the lane does, and balances them to the lanes'
register mean at both corners (404.1 ps at SS, 267.7 ps at FF). Hold is repaired only on global routes and in a
post-route ECO of two rounds, which also balances the trees again on extracted wires and repairs the
``scan_en`` tree. H-tree nets no longer share their driver's name, which the sign-off netlist reader refused in
the diagnostic run of 01:41 UTC (it left 36 nets without parasitics there).

==========================================  ==========================  ==========================
figure                                      CI rehearsal, 22:46 UTC     top-ci, 03:58 UTC
==========================================  ==========================  ==========================
setup, SS                                   -94.5 ps                    +1.3 ps
hold, SS and FF                             -4.1 ps                     +5.6 ps
TT setup / hold                             not timed                   +94.2 / +12.8 ps
``mreq_ready`` into the request skid        -49.0 ps                    +11.7 ps
skid free count into the arbiter            +45.6 ps                    +43.7 ps
hold buffers in the top                     8,707 (8.5% of area)        5,004 (5.1%)
tap spread, SS / FF                         4.6 / 5.2 ps                6.6 / 6.0 ps
top registers' skew, SS / FF                58.2 ps                     36.8 / 17.1 ps
top-ci run time                             about 4 min                 243 s, synthesis to GDS
==========================================  ==========================  ==========================

The request path of design review R9 therefore closes in the flow, and the RTL needed no change for it.

The south strip sits within 3.6 ps of the lanes' mean at both corners. The north trees end 3.8 to 10.2 ps late
at SS and 3.9 to 9.7 ps early at FF, and the request arbiter's tree 22.3 ps late at SS, because the lanes'
clock slows less from SS to FF than any delay buffer (0.69 against 0.55 to 0.65), so one chain can't hit both
corners. Of the hold buffers left, 320 ``rid_row`` inputs need about 45 ps each at FF, from the 0 ps minimum
input delay, and scan shift paths take about 1,800.

The final stage writes ``6_final.odb``, ``.def``, ``.v`` (without fill and taps), ``.spef`` and ``.gds`` with
the lane's layout merged into each ``u_laneN``. A check of the merged GDS found ``tru_lane`` placed 8 times at
the DEF's positions, with the same 832,769 instances, 559,002 shapes and 253 child cells as the lane's own GDS,
and only the two register-file cells empty. ASAP7 has no antenna rules, so the antenna checks after global and
detailed routing are empty.

Not done here: a sign-off run of the fixed top (see the whole runs at the end of the session), and the DRC of
the merged GDS, which holds the lane that was current then.
