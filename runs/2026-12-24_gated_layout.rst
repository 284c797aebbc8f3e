Register-file port gates in the layout of both levels
=====================================================

The RTL of commit 1566806 clocks each register-file port through a ``tru_icg`` gate on the port's own enable, 32
gates a lane. These runs laid both levels out with the gates, at the flow's pinned four threads, in a working
build from 15:17 UTC on 2026-12-24. The lane and top that the release run of 1.3 builds come from the same
scripts.

Lane
----

Synthesis gave 39,112 cells (39,149 in release 1.2) with the 32 gates kept as instantiated. The clock-tree
stage now takes each gate off the clock net before the tree is built, and afterwards hangs it where the bank's
clock buffer stood: beside its clock pin, fed from the net above the nearest leaf buffer, sized up to
``ICGx5_ASAP7_75t_SL``. The flow's timing reports give the gate enables as a class of their own::

   clock-gate enables: 32 pins
   corner ss gate enable max slack 47.5 at u_pbuf.g_bank[7].u_ram.u_read_gate.u_cell/ENA
   corner ss gate enable min slack 180.3 at u_slice.g_bank[0].u_ram.u_read_gate.u_cell/ENA
   corner ff gate enable max slack 324.4 at u_pbuf.g_bank[3].u_ram.u_read_gate.u_cell/ENA
   corner ff gate enable min slack 89.9 at u_slice.g_bank[0].u_ram.u_read_gate.u_cell/ENA

======================================  ===============  ===============
lane figure                             release 1.2      gated
======================================  ===============  ===============
final setup, flow (SS)                  +14.6 ps         +10.6 ps
clock insertion SS, mean / max          222.2 / 239.8    219.0 / 246.1
power, sign-off power check             193.8 mW         84.6 mW
setup, sign-off slack check             +21.2 ps         +20.9 ps
hold, sign-off slack check              +9.4 ps          +2.0 ps
======================================  ===============  ===============

The sign-off figures of the gated lane are from a run with ``--only structure,crossings,power,clocks,slack,equiv``,
which passed all six. Its hold is lowest on the configuration inputs (``cfg_first_row[3]`` at SS). The bench,
the four-state check, the lane's scan flush and the equivalence of its netlist with the RTL passed on the same
build. The scan flush first stopped on a ``CKINVDCx20`` that repair had put on chain 0, which its walk did not
know as an inverter, and passed once it did.

Top
---

The top laid out against the gated lane missed in two places that release 1.2 had passed by a few ps.

Global routing left one M2 edge in the north strip flagged, at (164, 296) um with 16 wires on 16 tracks, after
every pass at reserves 0.25 and 0.2. A trial pair of passes at 0.15 moved the flag to another edge (468, 303)
um, at 30 wires on 34 tracks. Taken on to detailed routing in a trial run, that layout routed with no violation.
The stage now counts an edge as overflow only when its wires outnumber its tracks, and an edge of the report
without those two figures fails it.

Hold repair at the top inserted 7,113 buffers (6.91% of the top's cell area) against 5,398 (5.50%) in release
1.2. The difference sits on the memory-return inputs: 1,968 of the new buffers hang directly on the top's
``mrsp_data`` ports. The gated lane asks for about 10 ps more hold at those pins, because its own hold chains on
them came out of ``BUFx2`` cells (58.8 ps at FF on ``mrsp_data[355]``) where release 1.2's had ``BUFx4``
(78.8 ps). The lane's model reads a hold of 100.3 ps at that pin at FF, against 90.2 ps before. Two ways of
putting that delay back into the lane were tried and dropped:

- A lane budget of -25 ps on the return inputs' minimum delay (the top presents them about 24 ps ahead of the
  lane's mean register arrival at FF) left the lane's clock-tree stage at -0.5 ps of setup on the same inputs,
  which are also the lane's and the top's worst setup paths.
- Clocking the return registers later through one buffer a leaf, to give setup room for that delay, left
  -5.1 ps of setup and -9.2 ps of hold. A delay cell slows about 1.8 times from FF to SS and the clock about
  1.6 times, so a later clock cannot pay for hold delay on the same path.

The lane was kept as first laid out, and the top takes the hold buffers. Its final stage reads setup +0.8 ps and
hold +5.3 ps over SS and FF, flat timing passes 204 of 204 figures (setup +0.8 ps at SS, hold +5.3 ps at FF,
insertion at most 467.3 ps at SS, skew 41.4 ps, tap spread 5.0 ps), and the target check reads hold buffers at
6.91% of the top (limit under 7%) and 4.76% of the block. Both are thin.

Not done here: a whole sign-off run of this working build. The release run of 1.3 gives those verdicts.
