Copies in MX: a die of 1,124 rows and the side pins on M4
=========================================================

The accelerator places four copies, and its memory stacks sit on two opposite sides, so a copy must also work
mirrored about the x axis (MX), with its memory edge to the north. Under MX a pin's y becomes the die height
less y. The west and east pins alternated between M4 (48 nm pitch, tracks at 12 nm) and M6 (64 nm, 16 nm).
A layer's tracks map onto themselves only where the height less twice the offset is a whole number of
pitches: less 24 nm for M4, less 32 nm for M6. Modulo 16 nm those ask 8 nm and 0 nm of the height, so no height
serves both, and the 304.29 um die of release 1.1 served neither (304,266 nm is not a multiple of 48 and
304,258 nm not of 64). The bump sites add a second condition: with the sites centred on the die, a copy in MX
must lie a multiple of 50 um from a copy in R0, and with the height unchanged, none of those places put the
M4 pins of the mirrored copy on the tracks either.

Change (commit c9553b4)
-----------------------

- The west and east pins are on M4 alone, one on every second track (96 nm), from 1 um below the north
  corners, in the same order. The tuple pins now reach 51.1 um down the east edge (42.8 um before) and the
  row-ID pins 32.2 um down the west edge (27.0 um).
- The die height is the least number of rows, 4 more than a multiple of 8, that holds the lanes and a north
  strip of at least 19 um: 1,124 rows, 303.48 um, and 606.96 um wide. 1,132 rows would give 186,832 um2,
  over the 185,200 um2 of the sign-off limits. The north strip is 19.368 um (20.178 um before), channels
  10.512 um and side margins 10.944 um. The floorplan stage stops if the height does not map the M4 tracks
  onto themselves.
- The bump sites follow the die's centre: the first VDD site is at (15.98, 26.74) um. The grid stage stops if
  the sites are not centred. ``signoff/tru_bumps.toml`` was written again (576 feed points a rail).
- One M5 pair of the grid sat at a fixed 607.8 um; it now follows the die's east edge.

Routing and timing
------------------

The top's flow ran from the floorplan in the working build (4 threads):

=====================  =====================  =====================
figure                 release 1.1            this layout
=====================  =====================  =====================
placed setup (SS)      -2.5 ps                -21.7 ps
global route           0 congested edges      0 congested edges
global route setup     -6.7 ps                -4.9 ps
detailed route         0 DRC, 0 antennas      0 DRC, 0 antennas
after the ECO rounds   +6.0 / +5.0 ps         +2.2 / +4.0 ps (setup / hold)
tap spread SS / FF     7.4 / 4.7 ps           10.1 / 8.1 ps
top registers vs lanes +8.8 ps at SS          +8.3 ps at SS
hold buffers (top)     5.62%                  5.50%
SLVT (top)             16.08%                 19.10%
=====================  =====================  =====================

The first run of the ECO stages ended at -2.2 ps on two ends: ``mreq_ready`` into ``u_req_skid.second[32]``
through a 23-way fan-out, with 39 ps of setup in an RVT flop, and the tuple FIFO's read path into
``u_out_fifo.tup_data[78]``, whose 218 um of read wire across the north strip lost 3.6 ps when rerouted. Setup
repair was taken back both times ("timed in full, it ended worse than it began"), and a higher price on the
period (40 in place of 20) changed nothing. Repair never changes a cell's threshold, so the last round now
gives the SLVT flavour of their footprint to the RVT and LVT cells on every path still under the 15 ps margin,
one at a time, and takes a swap back when hold through that cell would keep less than 5 ps. A first version
with a fixed hold floor swapped ``u_out_fifo.tup_data[373]``, whose faster clock-to-output left a scan hold path
at 2.2 ps; measuring after each swap keeps the flow's hold at 4.0 ps. 114 cells were swapped.

The routes from the M4 pins into the north strip routed clean, and the edges keep their margins (worst slack
in ps, ``make top-edges``):

==========================  ===========  ===========
edge                        release 1.1  this layout
==========================  ===========  ===========
row-ID inputs, SS setup     87.0         159.6
row-ID inputs, FF hold      7.5          6.5
tuple outputs, SS setup     23.7         15.2
tuple outputs, FF hold      41.9         32.9
==========================  ===========  ===========

Flat timing of both levels passed 204 of 204 figures (setup +4.8 ps at SS, hold +5.4 ps at FF, insertion
467.0 ps, skew 36.9 ps, outputs against the whole block's mean +5.6 ps at ``tup_data[265]``). A sign-off run of
the slack check alone on this layout read setup +3.3 ps and hold +1.5 ps.

Four copies
-----------

``make check-four-copies`` on the views of this layout placed copy0 and copy1 in R0 at y = 50.016 um and
copy2 and copy3 in MX at y = 500.016 um, 1,200 um apart in x: 5,223 pin shapes of each on track, 144 bump sites
of each on its rail's 50 um grid, every copy linked, and 5,218 pins with arcs timed at SS and FF in one copy of
each orientation. The abstract of release 1.1, placed the same way, had 849 pins of each mirrored copy off track
(425 on M4, 424 on M6). ``make check-four-copies-bad-input`` failed, as it must, on a copy in R0 half an M5
track east (4,374 pins off track), on a copy in MX half an M4 track north (849 off track), on a copy in MY (not
allowed by the integration notes), on an abstract with one pin moved by half a track and on a model of another
cell. ``make check-models`` compared 56 figures of the new models with flat timing, all passing.

Not done here: a whole sign-off run of this layout, which the release run gives.
