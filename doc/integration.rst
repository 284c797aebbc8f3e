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

The outline is 608.58 x 304.29 um, a 2:1 rectangle with the long side south,
derived in the specification, section Floorplan. The block routes signals up
to M7 and uses M8 and M9 for its power grid, so the abstract blocks every
layer over its outline.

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
run down the west and east edges from the north corners on M4 and M6, and
``clk`` enters on M7 in the middle of the north edge. The port budgets and
the meaning of each port are in the interface specification, section
Top-level ports.

Clocks
======

The scan engine, the join unit and this block have their trees balanced to a
common insertion delay, so the block's insertion from its ``clk`` pin is
capped (specification, section Targets). The block's Liberty views give that
insertion for the accelerator's tree to balance against. ``pclk`` has no phase relation to ``clk``, and every crossing
between them is synchronized inside the block.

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
block's IR drop is to be analysed from those sites, and its share of the drop
budget (specification, section Power) starts at the bumps. The drop in the
package and in the accelerator above the bumps comes on top.

So far the sign-off runs take every M9 pin shape of the top as an ideal supply,
which is kinder than the bump sites. Even so the top drops 27.9% (VDD) and
30.0% (VSS) against its 2%, because its M6 and M7 straps are far too thin for
the eight lanes' 1.55 W, so its grid has to be redesigned before the bump sites
are worth modelling. Each lane alone drops 0.70% and 0.73% against its 1%, with
its 27 M5 pin shapes per rail as the supply. The lane's supply pins include 16
short pieces over its register-file banks, which the top's M6 straps cross at
least twice each.

Each register-file macro is taken at 3 mW, because the macro model has no
power data, so the block's power figures are estimates until the macro gets a
power model.

Hand-off views
==============

The chip team receives these views of the block. They are build products,
written under ``build/`` and never committed.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - View
     - Files
     - Contents
   * - GDS
     - ``tru.gds``
     - Full layout, with the lanes and macros merged in
   * - LEF
     - ``tru.lef``
     - Abstract: outline, pins and blockages
   * - Liberty
     - ``tru_ss.lib``, ``tru_tt.lib``, ``tru_ff.lib``
     - Timing views at the slow, typical and fast corners
   * - Netlist
     - ``tru.v``
     - The top and ``tru_lane``, with the macros as cells
   * - SPEF
     - One file per corner for the top and for the lane
     - The eight lane copies are identical, so one lane file serves each of
       them
   * - SDC
     - ``tru_func.sdc``, ``tru_shift.sdc``
     - Constraints for the functional and scan shift modes, from
       ``constraints/``

The lane's views are made by ``make lane-views``, which writes the lane's
abstract (``tru_lane.lef``) and its Liberty views at the three corners
(``tru_lane_ss.lib``, ``tru_lane_tt.lib``, ``tru_lane_ff.lib``) into
``build/lane/views/``. The top reads them from there.

The register-file macros have a typical timing model only. Sign-off derates
it, but timing in the views that rests on it is an estimate. The README states
whether the views come from a signed-off run.

Open points
===========

* The flow has no hand-off target for the block yet. The top's flow runs to
  detailed routing (``make top-route``), and the stage that writes the
  block's GDS, LEF, Liberty, netlist and SPEF, with the directory it writes
  them to, is still to be added. The file names above are the ones that
  stage should use.
