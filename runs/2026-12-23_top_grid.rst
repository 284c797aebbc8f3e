Top supply grid redesigned, and the lane's supply pins declared in pieces
==========================================================================

The sign-off run of the top read 27.9% (VDD) and 30.0% (VSS) of static drop against the top's 2%, with the
eight lanes' 1.55 W fed from the M9 pin shapes through M6 straps 0.288 um wide at 10.8 um and M7 straps
0.544 um wide at 21.6 um. The grid was redesigned from the supply current and the bump sites of the
integration notes, as the specification derives it (section Power), and the top was then built again from
synthesis through the final GDS on the new grid.

First grid and the lane pins
----------------------------

The new grid lays M9 in bundles of eight 2 um straps under each column of bump sites, alternates 2 um VSS and
VDD straps on M8 every 3 um, puts an M7 pair over each pair of the lanes' full-height pins, and crosses each
lane with M6 straps every 2.16 um a rail. The sign-off run is fed at the V8 vias under a 12 um pad at each
bump site, 576 points a rail, instead of over whole M9 straps.

A first analysis with the layout tool's own solver passed at 8.9 mV, but the same script on OpenROAD, which
the sign-off run solves with, read the earlier grid as the sign-off run did and the layout tool did not::

    earlier grid, layout tool   VDD: worst lane  u_lane7, 107.29 mV (15.33% of 0.70 V)
    earlier grid, OpenROAD      VDD: worst lane  u_lane7, 196.11 mV (28.02% of 0.70 V)
    sign-off run                drop/VDD  27.897 % (at most 2), 195 mV at u_lane7 (566.339, 140.477)

OpenROAD joins each lane's supply to the centre of each of its pin shapes. The lane's abstract declared each
full-height strap as one shape 278 um long, so a lane's current entered at 27 points a rail and ran along the
0.12 um M5 pins to the top's vias::

    VDD: worst lane  u_lane7, 32.63 mV (4.66% of 0.70 V) at (566.3, 140.5), limit 12.6 mV: FAIL
    VDD worst lane  by layer (mV, sum 32.08): M9 3.34, V8 0.60, M8 3.06, V7 0.38, M7 3.22, V6 1.12, M6 4.88, V5 3.66, M5 11.82
    VSS: worst lane  u_lane0, 39.42 mV (5.63% of 0.70 V) at (44.0, 140.5), limit 12.6 mV: FAIL

Denser M6 and a second M7 strap a rail brought this only to 18.5 and 23.0 mV, and with M6 to M9 given no
resistance at all the lanes still read 5.3 and 10.2 mV. A copy of the lane's abstract with the pins cut into
2.16 um pieces read 3.3 and 3.2 mV.

Pin pieces
----------

The lane's abstract stage now declares each full-height strap as one piece for each top M6 strap of its rail
that crosses it, cut half way between crossings, with the end pieces run on to the ends of the strap. The
pitch and phase come from one small file that both the abstract and the top's grid read. Only the abstract
stage of the lane ran again (the stamps of every earlier stage matched), and the metal is unchanged::

    VSS: 11 full-height straps declared as 1419 pieces
    VDD: 11 full-height straps declared as 1419 pieces
    u_lane7 VDD: 1435 pin shapes, 0 short of cuts, least cuts over need 1.00, 3330 cuts in all (at least 3270): pass
    u_lane0 VSS: 1435 pin shapes, 0 short of cuts, least cuts over need 1.00, 3324 cuts in all (at least 3270): pass

Both rails have 129 crossings a strap, as the top lands 129 V5 vias on each strap. The worst lane on each rail
then read::

    VDD: worst lane  u_lane7, 2.75 mV (0.39% of 0.70 V) at (565.1, 145.2), limit 12.6 mV: pass
    VDD worst lane  by layer (mV, sum 2.70): M9 0.64, V8 0.22, M8 0.62, V7 0.12, M7 0.28, V6 0.28, V5 0.52
    VSS: worst lane  u_lane0, 2.60 mV (0.37% of 0.70 V) at (42.8, 144.1), limit 12.6 mV: pass
    VSS worst lane  by layer (mV, sum 2.62): M9 0.60, V8 0.28, M8 0.48, V7 0.14, M7 0.28, V6 0.30, V5 0.52

M5 and M6 now take under 0.05 mV each, because the solver takes the current at each crossing's via. The
drop along M5 between two landings, about 0.2 mV, is therefore seen by neither level and is held as a line
of the budget.

With the bump landings added later (below) and the final strip grid, the same solve reads::

    VDD worst lane  by layer (mV, sum 2.00): M9 0.64, V8 0.10, M8 0.26, V7 0.10, M7 0.24, V6 0.24, V5 0.42
    VSS worst lane  by layer (mV, sum 1.94): M9 0.62, V8 0.12, M8 0.22, V7 0.10, M7 0.22, V6 0.24, V5 0.42
    VSS worst north by layer (mV, sum 11.40): M9 1.02, ..., M5 3.46, ..., M2 2.20, V1 1.12, M1 1.48

for totals of 2.10, 2.00 and 11.52 mV. The north strip's VSS drop is in its M5 pairs and rails.

Routing on the new grid
-----------------------

The first build on the new grid stopped at global routing with 7 edges one track over on M2, at the west end
of the north strip, where the earlier grid had routed with none. The overflow stayed within one track at a
few edges, but it moved with small changes of the strip grid, so each candidate was taken through global
routing:

==========================================================  =================  =====================
Strip grid                                                  congested edges    worst strip cell (mV)
==========================================================  =================  =====================
M5 pairs every 5.4 um, M3 ties everywhere                   7                  6.4 / 7.3
M5 pairs every 5.4 um, M3 ties in the south strip only      4                  6.4 / 9.0
M5 pairs every 5.4 um, no M3 ties                           0                  35.5 / 14.2
M5 pairs every 10.8 um, M3 ties everywhere                  304                not run
M5 pairs every 10.8 um, ties in the south strip and lanes'  17                 7.5 / 10.1
channels
M5 pairs 0.216 um wide every 10.8 um, south ties only       2                  not run
M5 pairs every 10.8 um, M3 ties in the south strip only     0                  8.0 / 11.5
==========================================================  =================  =====================

The last one was kept, since it routes, and it also routed in detail with no violation. The M5 pairs every
5.4 um and the M3 ties in the north strip and the channels are gone. The south strip keeps its ties, because
its bottom rail reads 35 mV without them. The north strip's worst VSS cell reads 11.5 mV of the 12.6 mV, so
that is the grid's thinnest margin. These strip figures take the top's cells at an even 30 mW, not at their
placed power.

M9 and the bump sites
---------------------

The M9 straps reached 9 nm past the south and north die edges, to cover the outer rails, so the abstract's
supply pins did too. They now end on the die edges. The hand-off abstract check then found that no bump site
lay on an M9 pin of its rail, because each site is centred between the two middle straps of its bundle, and
the integration notes gave the first VDD site but not the first VSS site that the check reads. Each site now
has an M9 landing 21.9 x 12 um from the middle of one outer strap to the other, as a supply pin, and the
notes give both origins. A first landing as wide as the bundle left its edges 1 nm from the straps' edges,
and the router found 252 minimum-step violations on M9::

    stage check: FAIL 252 router DRC violations in build/top/reports/droute_drc.rpt
    PASS inside: every pin shape lies inside the outline
    PASS supplies: VDD and VSS on M9 only, 723 shapes
    PASS bumps: bump sites from the integration notes' lattice, 144 of them, each on an M9 pin shape of its net
    abstract check: 10 passed, 0 failed

The rails of the outermost rows still lie half outside the die (9 nm), with the M3 and M5 via stacks on them
(up to 23 nm), because the core is the whole die. They are not pins of the abstract.

Results
-------

The sign-off ir check (``--only ir``, which ran the power check first, 550 s) passed::

    PASS  ir           2 of 2 items passed, 550 s
    figures: ir_drop_pct 1.80, ir_drop_mv 12.63

==========================================  ============================  ====================================
Figure                                      earlier grid                  new grid, pin pieces, landings
==========================================  ============================  ====================================
Sign-off ir, worst of the run (VDD / VSS)   27.9% / 30.0%                 1.49% / 1.80%
Sign-off ir, worst lane                     195 / 210 mV                  1.92 / 1.81 mV
Sign-off ir, worst north strip cell         not read                      10.43 / 12.63 mV
Sign-off ir, worst south strip cell         not read                      5.35 / 4.92 mV
Grid stage, worst lane                      196.1 / 210.7 mV              2.10 / 2.00 mV
Grid stage, worst north strip cell          55.8 / 61.4 mV                6.88 / 11.52 mV
Grid stage, worst south strip cell          158.8 / 87.4 mV               7.58 / 6.48 mV
V5 cuts a lane and rail                     about 720                     3,330 / 3,324
Global routing, congested edges             0                             0
Router DRC, routing and both ECO rounds     0                             0
Setup / hold after the last ECO (flow)      +0.2 / +5.4 ps                +0.1 / +5.6 ps
Setup / hold, final stage (flow)            +0.2 / +5.4 ps                +0.1 / +5.6 ps
Tap spread, SS / FF                         7.6 / 5.6 ps                  16.6 / 12.4 ps
Hold buffers, top                           5.4%                          5.0%
==========================================  ============================  ====================================

The earlier grid's figures are those of the same netlist on the earlier grid, built from the same commit.
The tap spread grew from 7.6 to 16.6 ps at SS, within the 20 ps target but with less room. The sign-off
slack check passed on the final build (``--only slack``, 276 s, 36 of 36, setup +1.0 ps and hold +3.6 ps),
and on the routing before the landings with +2.2 and +3.6 ps.

The 70 nets across the lane band run 14,623 um, 99.6% of it on M7 and the rest on M6 apart from pin stubs,
with no segment over a lane below M6. The H-tree's 16 nets run on M6 (364 um) and M7 (68 um) apart from pin
stubs. The memory return pins on the south edge, under the strip's M7 and M5 pairs, were all reached, with no
unrouted net and no router violation.

The bad-input runs of the grid checks (``make top-grid-checks-bad-input``) needed a new moved feed point,
because the landing now covers the gap beside a strap under the pad, so the point is moved up out of the
landing as well.

Not checked
-----------

The ongrid rules of the kit's deck on the new straps and landings (no DRC run), LVS, the placement, grid,
routing and macros checks of the sign-off command, and the drop at the grid stage with the top's cells at
their placed power (the sign-off ir check has it). The hand-off was built only as far as its abstract and
the abstract check. The slack margins are thin: +1.0 ps setup at sign-off and 3.4 ps of room in the tap
spread.
