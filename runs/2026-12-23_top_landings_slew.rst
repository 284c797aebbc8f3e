M9 bump landings and clock slew at TT
=====================================

The release build of commit 5fea22f failed two checks of the top's sign-off run, both listed in
``signoff/pending`` at release 1.0:

- drc: rule M9.W.5 (M9 at most 2 um wide) broke 107 times, at the M9 bump landings.
- clocks: clock-pin slew at TT read 64.5 ps against 60 ps at ``u_req_skid.second[45]/CLK``, 42 of 11,438
  pins over.

This record gives the cause of each, the fix (commit 84d34be) and the runs that judged it.

M9 landings
-----------

The grid script drew each bump site's landing as one solid M9 rectangle, 21.9 x 12 um, across the eight 2 um
straps of its bundle, so that a pad's current reaches all eight. The deck's M9.W.5 flags any M9 that survives
being shrunk by 1 um twice, which a 2 um strap does not and a 21.9 x 12 um block does.

The landing is now three bars, each 21.9 x 2 um and 2 um apart, within the 12 um pad. The middle bar runs
through the site. A bar crossing a 2 um strap leaves no part of M9 wider than 2 um. The gaps, 2 um between bars
and 1.125 um between straps, are above M9's 1 um spacing for long edges. The bars are the rail's supply pins in
the abstract, so every site still lies on an M9 pin of its own rail.

The sign-off run's feed points are the V8 vias under each pad. They did not move: ``make top-bumps`` wrote a
file equal to the committed ``signoff/tru_bumps.toml``.

An own check, the deck's M9.W.5 expression applied with KLayout to the M9 shapes of the grid stage's DEF (a
scratch script, not committed), found no marker on the new grid. The same expression flags a solid landing drawn
over eight straps, and passes the bars. The grid-stage drop analysis (``make top-grid-drop``) passed:

===========================  ============================  ===========================
worst cell, mV               release grid (top_grid run)    bars
===========================  ============================  ===========================
lane, VDD / VSS              2.10 / 2.00                   2.53 / 2.16
north strip, VDD / VSS       6.88 / 11.52                  7.38 / 11.12
south strip, VDD / VSS       7.58 / 6.48                   7.94 / 6.50
===========================  ============================  ===========================

Clock slew at TT
----------------

All 42 pins over the limit were on one net. In the south strip, each relay (a BUFx24 below its H-tree tap)
drove its flops directly, because the tree builder would place its buffers outside the strip's fence. Relay 3
drove 90 flops spread over 75 um of a strip 5.5 um high. The slew at its far flops is mostly the wire's RC:
on the layout before the fix it read 91.8 ps at SS and 84.6 ps at TT on placement estimates, nearly the same at
both corners. The flow judged clock slew only against the Liberty limits at SS and FF, which it met, while the
sign-off run holds clock pins to 60 ps at TT.

The fix has two parts:

- A relay with more than 64 flops now drives leaf buffers (BUFx16f, in the strip's fence), one for each run of
  flops from west to east. Relays 3 and 4 (90 and 70 flops) each got two leaves of 45 and 35 flops. The tree's
  delay cells take up the extra stage.
- The taps stage now also runs at TT, one corner a session. It reports the worst clock-pin slew of the top's
  registers at each corner, and fails at TT above 55 ps: 60 ps less 5 ps, because the sign-off run's extraction
  reads long wires slower than the flow's.

On the routed layout before the fix, the new check read 59.1 ps at ``u_req_skid.head[13]/CLK``, with 49 pins
over 55 ps. Once the pending row was taken out, it failed there. This is its bad input.

The leaf buffers shifted the global routes of the north strip a little. One M2 edge at the die's north edge
(148 x 303 um) was left over by a track. A third full routing pass at 200 iterations, with M2's 0.25 reserve
for pin access, did not clear it. One pass with the reserve at 0.2 did. The flow now cuts the reserve to 0.2
only when the full passes at 0.25 still leave an edge over.

Results
-------

Flow of the tree at 84d34be (``make top-ci``, 22:45 UTC):

================================  ==============================  ==============================
figure                            release build (5fea22f)         84d34be
================================  ==============================  ==============================
global route, congested edges     0                               0 (M2 reserve 0.2 at the end)
final setup / hold (flow)         +3.3 / +1.8 ps                  +5.4 / +4.8 ps
hold buffers, share of the top    6.31%                           5.6%
clock-pin slew, TT (flow)         not read                        40.9 ps (SS 48.7, FF 38.4)
top registers against lanes, SS   +11 ps                          +8.8 ps
tap spread SS / TT                7.3 / n/a ps                    7.4 / 5.4 ps
================================  ==============================  ==============================

Sign-off run on that build, ``signoff run signoff/tru.toml --only drc,ir,clocks,slack`` (started 22:58 UTC):

- slack: 36 of 36 passed, setup +5.8 ps, hold +1.6 ps.
- ir: passed, fed at the 576 bump-site points of each rail.
- drc: no marker of any judged rule, M9.W.5 included, in the 379 windows that the deck ran on. The check still
  failed, because the pending row for drc was still listed when the run started: nothing failed under it.
- clocks: ERROR. The clock audit of func at SS had not finished after 60 minutes (the default patience of 3),
  so the check did not run to a verdict. The machine also ran the lane's sign-off and the top's flow at the
  time. The top's configuration now sets patience 6.

Both pending rows were then taken out (commit c8185da), and patience raised (commit d74564f).

The whole ``make signoff`` run of the tree (release 1.1, ``doc/release.rst``), started 23:46 UTC on a clean
checkout, gave SIGNOFF PASS for both levels: the top's drc passed on its sampled windows with no M9.W.5 marker,
and its clocks check passed 16 of 16 items with a worst clock-pin slew of 40.1 ps (TT limit 60 ps). IR drop
read 1.44% (VDD) and 1.66% (VSS) from the bump sites, against 1.40% and 1.73% with the solid landings.
