===============================
Bonette-TRU integration notes
===============================

Bonette-TRU is a hardened block that the accelerator top places four times,
once per HBM3 stack. Each copy sits between the scan engine, which feeds it row
IDs from the west, and the join unit, which takes its tuples on the east. Its
memory interface faces south toward the stack's memory controller, and
configuration, clocks and resets enter from the north. Inside, the block holds
eight copies of the lane partition under its own top, but the accelerator
sees one block with one abstract.

Outline and pins
================

The outline is 606.96 x 303.48 um, a 2:1 rectangle with the long side south,
derived in the specification, section Floorplan. The block routes signals up
to M7 and uses M8 and M9 for its power grid, so the abstract blocks every
layer over its outline.

The accelerator places four copies, one per HBM3 stack, and its stacks sit on
two opposite sides of the die. A copy may therefore face south or north:

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Orientation
     - Memory edge
     - ``clk``, APB, resets and scan
     - Reason
   * - R0
     - South
     - North
     - The block as it is drawn
   * - MX
     - North
     - South
     - Mirrored about the horizontal centre line, for a stack on the north
       side. Row-ID pins stay on the west edge and tuple pins on the east
       edge, now near the south corners, and the return columns keep their
       west-to-east order.

Other orientations are not allowed. Mirrored about the vertical centre line
(MY and R180), the VDD bump sites would fall on VSS sites and the vertical
pins off their tracks, and the turned orientations put the 4,216 memory pins
on a short side.

Every pin lies on a routing track of its layer when a copy's origin, the
lower-left corner of its placed outline, lies on a 0.192 um grid in x (the
common step of the M5 and M7 tracks of the north and south pins) and a
0.048 um grid in y (the M4 step of the west and east pins), in either
orientation. This holds in MX because the west and east pins are all on M4,
and the die height less twice the 12 nm M4 track offset is a whole number of
M4 pitches, so the mirror maps each M4 track onto another. For the bump sites
of every copy to fall on the package's 50 um site grid as well, copies must
lie a multiple of 600 um apart in x (the common step of 50 um and 0.192 um)
and a multiple of 150 um apart in y (of 50 um and 0.048 um), whatever their
orientations. A mirrored copy moves the clock pin, APB, resets and scan
chains to its south edge, so the accelerator's clock and configuration
wiring reaches those copies from the die's centre side, and their memory
return columns face the north stack.

``make check-four-copies`` places two copies in R0 and two in MX from the
abstract, the timing models and this section, 1,200 um apart in x and 450 um
in y. For each orientation it checks that every pin lies on its track, that
every bump site of each rail lies on that rail's site grid, which the first
copy fixes, and that the timer links every copy and times every pin with an
arc. It fails on a copy half a track off its place, in R0 and in MX, on a
copy in MY, on an abstract with one pin moved by half a track and on a model
of another cell (``make check-four-copies-bad-input``).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Ports
     - Connects to
   * - West
     - ``rid_*``, in the north part
     - Scan engine
   * - East
     - ``tup_*``, in the north part
     - Join unit
   * - South
     - ``mrsp_*`` under each lane, ``mreq_*`` in the middle
     - Memory controller of the stack
   * - North
     - APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``
     - Configuration bus, clock and reset distribution, scan controller

The block has 5,223 pins. Column c's 521 return pins lie under lane c,
counted from the west, alternating between M5 and M7, so the memory
controller's eight return channels should arrive in that order. The 48
request pins sit in the middle of the south edge. The row-ID and tuple pins
run down the west and east edges from 1 um below the north corners on M4,
one on every second track (96 nm), and ``clk`` enters on M7 in the middle of
the north edge. The port budgets and
the meaning of each port are in the interface specification, section
Top-level ports.

Clocks
======

The scan engine, the join unit and this block have their trees balanced to a
common insertion delay, so the block's insertion from its ``clk`` pin is
capped (specification, section Targets). The block's Liberty views give that
insertion for the accelerator's tree to balance against. ``pclk`` has no
phase relation to ``clk``, and every crossing between them is synchronized
inside the block.

The insertion from the ``clk`` pin to the flops and register-file clock pins,
measured on the routed block with extracted wires and no driving cell at the
pin (``make handoff`` on a working build of the current flow and RTL, files
``insertion_*.txt``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Mean
     - Least
     - Most
   * - SS
     - 426.6 ps
     - 411.1 ps
     - 459.8 ps
   * - TT
     - 334.4 ps
     - 322.8 ps
     - 360.0 ps
   * - FF
     - 284.5 ps
     - 270.3 ps
     - 306.2 ps

The accelerator's tree should deliver its edge at the ``clk`` pin that much
earlier than at the scan engine's and join unit's registers, using the mean.
The limit is 640 ps at SS (specification, section Targets).

APB
===

The configuration port is 32-bit APB on ``pclk`` at up to 100 MHz, with no
phase relation to ``clk``. Its inputs and outputs are budgeted at 4 ns of the
10 ns period on the north edge. The register file is an APB3 slave with no
wait states outside APB reset, and after an APB reset ``pready`` stays 0 until
the first copy of the core's status has arrived. ``pslverr`` marks an access
that changed nothing (interface specification, section APB).
``paddr[1:0]`` are ignored, because the registers are 32-bit words.

Routing over the block
======================

The abstract blocks M1 to M9 over the whole outline. The accelerator may not
route over the block, and it reaches the block's signal pins from outside the
outline on the pin's own layer. Only the bump pads on M9 (section Power) join
the block from above. No keep-out is needed around the outline beyond the
usual spacing to its pins, because every pin sits on a routing track when the
block is placed as the section Outline and pins says.

In scan shift, ``scan_en`` is 1 and both clocks run at the scan rate. The 36
chains are listed in the interface specification, section Scan.

Resets
======

``rst_n`` and ``presetn`` may be asserted and released at any time, because
the block synchronizes both edges in its own domains. Each must be held for
its minimum length with its clocks running (interface specification, section
Resets). Assertion passes the synchronizer as well, so the block's outputs go
quiet some cycles after the reset falls, not at once. An APB reset alone is
safe at any time, and the core keeps running.

The return link needs care. The memory side must reset its credits to their
starting value and drop every line in flight whenever ``rst_n`` is low. If
that holds, a core reset is safe in mid-traffic.

Where the memory side keeps running through a core reset of the block, the
stream must be drained first, so that no line is in flight:

#. Write ``CMD.STOP`` and wait for ``STATUS.CMD_BUSY`` to read 0.
#. Keep the join unit taking tuples, because the stream goes idle only after
   every admitted row has been emitted.
#. Wait 32 ``pclk`` cycles so that ``STATUS`` reflects the stop, then poll
   until ``STATUS.IDLE`` reads 1.
#. Assert ``rst_n`` for at least its minimum length.

After an error the drain procedure does not apply, because no status then
says that the lines in flight have all returned. Reset the memory side
together with the block.

Power
=====

The block's supplies are VDD and VSS, with its top straps on M9. We place the
bump sites of each rail at a 50 um pitch in both directions over the block,
with the VDD sites offset from the VSS sites by 25 um along the long side. The
pattern is centred on the die. From the block's lower left corner, the first
VDD site lies at (15.98 um, 26.74 um) and the first VSS site lies at
(40.98 um, 26.74 um), which gives 12 columns and 6 rows of sites a rail. The
rows lie at 26.74 um to 276.74 um, symmetric about the die's centre line at
151.74 um, so in a copy placed in MX each site lands where a site of the same
rail lies in R0: the VDD site at y = 26.74 um goes to 303.48 - 26.74 =
276.74 um, the top row of VDD sites, at the same x. The accelerator
top must place the block so that the package's bumps fall on these sites.

Each site is one bump on a pad 12 um square, about half the 25 um between a
VDD and a VSS site. The block's M9 has a bundle of eight 2 um straps under
each column of sites, and under each site an M9 landing joins the whole
bundle: three bars 21.9 um wide and 2 um high, 2 um apart, within the pad,
since M9 may be at most 2 um wide. The bars are supply pins of the block's
abstract, and the middle bar runs through the site, so every site lies on an
M9 pin of its own rail. The
block's IR drop is analysed from the pads, and its share of the
drop budget (specification, section Power) starts at the bumps. The drop in
the package and in the accelerator above the bumps comes on top.

The sign-off run feeds each rail at the V8 vias under the pads, eight a site
and 576 a rail, which ``scripts/bump_sources.tcl`` writes into
``signoff/tru_bumps.toml`` from the grid database. A point of a pad stands
for the pad only where it lies on a strap of its rail under the pad, so the
points must be written again whenever the grid changes, and the grid-stage
analysis fails on a point that lies on no strap.

Each lane alone drops 0.70% and 0.73% against its 1%, with its 27 M5 supply
straps per rail as the supply. The sign-off run's solver joins a lane's
supply to the centre of each pin shape of its abstract, so the abstract
declares each full-height strap as a column of short pin pieces, one at each
crossing of a top M6 strap of its rail, 1,419 a rail, besides the 16 short
pins over the register-file banks (specification, section Power).

Each register-file macro is taken at 3 mW, because the macro model has no
power data, so the block's power figures are estimates until the macro gets a
power model.

Each register-file port is clocked through a clock gate
on its own enable (specification, section Clock gating and power). The gates'
test enable is ``scan_en``, so with ``scan_en`` high every gate is open and
the register files see every edge, as before.

Hand-off views
==============

``make handoff`` writes the views of the block into ``build/handoff/``, from
the final layouts that the flow leaves in ``build/top/`` and ``build/lane/``.
It rebuilds neither level. A generated ``MANIFEST`` in the same folder lists
every file with its size and SHA-256, and the commit it was built from. The
SHA-256 of a GDS is taken with the dates of its library and structure
headers set to zero, since the GDS writers put the time of writing there.

The views that are text and small enough to read are committed under
``views/``: the abstract, the Liberty models at SS, TT and FF, the
stand-alone SDC of both modes, the lane's budgets and the tap report, with
the ``MANIFEST`` of the release build. Each file's first line names what
generated it. The top's sign-off run proves the committed ones equal to the
views of the layout that it judges (check ``rebuilt``), and ``make release``
compares every view of a rebuild with the committed ``MANIFEST``. The GDS,
SPEF and netlists stay build products.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - Files
     - Contents
   * - GDS
     - ``tru.gds``
     - The top's final layout with the eight lanes merged in. The register
       files have no layout in the kit, so their cells are empty.
   * - LEF
     - ``tru.lef``
     - Block abstract: outline, signal pins, VDD and VSS on M9, and
       obstructions on M1 to M9 over the whole outline
   * - Netlist
     - ``tru.v``, ``tru_lane.v``, ``tru_flat.v``
     - The top with the lanes as ``tru_lane`` cells, the lane with the
       register files as cells, and the whole block flattened to standard
       cells and register files. None holds fill or tap cells.
   * - SPEF
     - ``spef/tru_SS.spef``, ``_TT``, ``_FF``, and
       ``spef/tru_lane_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of the top and of the lane at each corner
   * - Liberty
     - ``tru_SS.lib``, ``tru_TT.lib``, ``tru_FF.lib``
     - Timing models of the functional mode, with the clock insertion
   * - Clock insertion
     - ``insertion_SS.txt``, ``_TT``, ``_FF``
     - Mean, minimum and maximum arrival of ``clk`` over every flop and
       register-file clock pin of the block
   * - SDC
     - ``tru_func.sdc``, ``tru_shift.sdc``
     - Constraints of the functional and scan shift modes, which read no
       other file
   * - Partition budgets
     - ``tru_lane_budgets.sdc``
     - The lane's port budgets in the functional mode (specification,
       section Lane port budgets)
   * - H-tree
     - ``htree/htree.tcl``, ``htree/taps.rpt``
     - The H-tree script and its tap report at SS and FF on the final top
   * - Checks
     - ``abstract_check.txt``, ``budget_check.txt``
     - The abstract against the layout, and the lane budgets against the
       specification's table

Timing models
-------------

Each model is written in a session of its own with one corner loaded, on the
whole block: the top's netlist with each lane's own netlist and both levels'
parasitics. With several corners loaded, the fast model would take the slow
clock-to-output times and hide hold misses at the accelerator's top. The
session reads ``tru_func.sdc`` without its ``set_driving_cell`` lines, because
a driver on the clock port would be counted into every arc of the model.

The models carry the clock insertion of ``clk`` and ``pclk`` as clock tree
path arcs, and the insertion reports give the same measurement over the
registers, for example::

   clock insertion SS: mean 426.6 ps, min 411.1 ps, max 459.8 ps over 79545 clock pins (flops and register files)

The accelerator's tree should balance against the mean. The models leave out
the exceptions given with ``-to`` or ``-through``, which are the bounds on
the crossings between ``clk`` and ``pclk``, so arcs through those crossings
can read tighter than the block's own timing. The register files have a
typical view only, so every figure that passes through them is an estimate.

``make check-models`` compares the models at SS and FF with flat timing of
the routed block, per port group, within 2 ps or 2%. On the working build of the current flow all 56
figures agreed within 0.9 ps. The models leave these out, and the accelerator's
timing must allow for them:

* The clock-to-output arcs carry no derate, so the accelerator's 5% OCV cell
  derate must be applied to the ``tru`` cell, or its clock-to-output times
  read about 5% short. The setup and hold arcs already hold the derate.
* The arcs include the block's own insertion from ``clk``, so the clocks must
  be propagated. With ideal clocks the timer takes the insertion off.
* No clock uncertainty is in the arcs.
* An output pin's capacitance includes the wire inside the block.
* ``rst_n`` and ``presetn`` get a clocked setup arc (from -343.8 to -223.3 ps
  and from -121.7 to -24.5 ps over their tables at SS, on the working build of
  the current flow) that the block's own constraints do not ask for, since
  both are synchronized inside.
* The models are of the functional mode only. ``scan_en`` has no arcs, and
  ``paddr[1:0]`` have none because the register decode ignores them.

Constraints
-----------

The committed constraints count each port budget from the mean clock arrival
at the registers, which the sign-off command's SDC procedures work out in the
session. The hand-off copies name the reference register instead, so that
they stand alone. It is the register nearest the mean at SS, TT and FF
together, found on the whole block, so one file serves every corner, and the
header gives the mean arrival at each corner. The copies also take the
register-file derates from the lane's constraints, because they are read on
the whole block. Where the block is timed from its Liberty model, the
reference register lies inside the model, and a budget counts from the mean
arrival that the header gives for the corner. For example, on the current
layout the header of ``tru_func.sdc`` gives 422.3 ps at SS, so the row-ID
inputs may then arrive up to 250 + 422.3 = 672.3 ps after the edge at the
``clk`` pin.

Parasitics
----------

Each level is extracted afresh from its final database with the kit's rules
and via resistances. ASAP7 has one set of extraction rules, so the SS, TT and
FF files of a level are one extraction, linked under three names, as in the
sign-off runs. The eight lanes are identical, so the lane's file serves each
of them: read it once per lane with ``read_spef -path u_laneN``.

Abstract
--------

The abstract keeps only the M9 shapes of the supply pins. The grid also ends
its lower rails and straps in short pin shapes at the die edge, which the
accelerator must not use. Every metal layer is blocked over the outline, M9
included, so the accelerator reaches the block only through its pins. The
kit's technology LEF gives no antenna rules, so the abstract carries no
antenna data.

The abstract check (``scripts/check_abstract.py``) holds the abstract to the
final DEF, the netlist and the specification, section Pin sides:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Rule
     - Holds when
   * - outline
     - ``SIZE`` is the final DEF's die, with origin 0 0 and class ``BLOCK``
   * - ports
     - Every port of ``tru.v`` is a pin of its direction, and no other
       signal pin exists
   * - shapes
     - Every pin shape is the final DEF's
   * - inside
     - Every pin shape lies inside the outline
   * - sides
     - Every pin meets the edge and layer of its row in the pin side table,
       and each edge has the table's count
   * - places
     - Return pins lie under their own lane, request pins and ``clk`` between
       lanes 3 and 4, row-ID and tuple pins in the north half of their edges
   * - obstructions
     - M1 to M8 are blocked over the whole outline
   * - supplies
     - VDD and VSS have shapes on M9 only
   * - bumps
     - Every bump site lies on an M9 shape of its own net
   * - antenna
     - The abstract has antenna data wherever the kit gives antenna rules

The bump sites come from a list file, given as ``HANDOFF_BUMPS`` with one site
a line (net, then x and y in um from the block's origin, such as
``VDD 25.0 25.0``), or else from the pitch, offset and first VSS site that the
section Power above states. ``HANDOFF_BUMP_ORIGIN`` can give that site where
the section states none. A check that cannot find its sites fails.
``make handoff-bad-input`` shows every rule failing on a doctored abstract,
and the budget check on a doctored table and a doctored SDC.

``make handoff`` writes every view first and fails afterwards if a check
failed. On the current layout two rules fail. The M9 straps reach 9 nm past
the north and south edges of the die. The bump check cannot run, because the
section Power states no origin for the sites, and with any origin the M9
straps, 43.2 um apart with VSS 3.2 um west of VDD, miss most sites of a
50 um lattice. Both wait for the top's grid to be redesigned.

Lane views
----------

``make lane-views`` writes the lane's routed abstract and its timing views at
the three corners (``tru_lane_SS.lib``, ``tru_lane_TT.lib``,
``tru_lane_FF.lib``) into ``build/lane/views/``, with the lane's insertion
report at each corner. The top reads the timing views from there, and places
the lane from the abstract of the floorplanned lane in
``build/lane/abstract/``. The README states whether the views come from a
signed-off run.

Open points
===========

* The timing models cover the functional mode only. Scan shift is timed inside
  the block and needs no model at the accelerator's top, since the scan ports
  run at 100 MHz.
* The register files have a typical view and no power data, so every figure
  that passes through them (timing at SS and FF, power and IR drop) is an
  estimate until the macro gets full views.
