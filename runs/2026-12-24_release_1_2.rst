Release 1.2 build
=================

``make release`` ran once on a clean checkout of commit 1da4f64 with a build folder that
began empty, from 07:45 UTC on 2026-12-24, at the flow's pinned four threads and the sign-off runs'
six (lane) and eight (top) jobs. It ended ``release: 15 passed, 0 failed, 12612 s``.

Steps
-----

==============  =======  ========  ===============================================================
step            verdict  time (s)  what it gave
==============  =======  ========  ===============================================================
lane-flow       pass          212  lane to GDS and its views (39,149 cells after synthesis)
top-flow        pass          865  top to GDS, the H-tree, the last ECO round
handoff         pass          538  every hand-off view; abstract check 10 of 10, budget check
views           pass           33  manifest comparison, 24 of 24 views equal
lane-signoff    pass        4,513  SIGNOFF PASS, 28 checks passed
lane-scan       pass            5  4 chains of 2,173 flops, 1,456 bits, 0 wrong
top-scan        pass           14  36 chains, 13,104 bits, 0 wrong
four-state      pass            0  no control output unknown for 400 cycles after reset
flat-timing     pass          270  204 of 204 figures
targets         pass           27  hold buffers, SLVT share, retire cycles
lane-floorplan  pass            2  11 of 11
top-floorplan   pass            3  13 of 13
models          pass          130  56 of 56 figures within 2 ps or 2% (all within 0.7 ps)
four-copies     pass           85  R0 and MX: pins on track, bump sites on the grid, timer links
top-signoff     pass        7,882  SIGNOFF PASS, 30 checks passed
==============  =======  ========  ===============================================================

The two sign-off runs ran side by side with the project's own checks. In the top's run the clock audit took
7,847 s, within the 10,800 s that patience 9 gives a step, and the DRC deck 6,729 s.

Manifest comparison
-------------------

The views step compared the build with the committed ``views/MANIFEST``, which had been written from a build of
commit 8eade92:

::

   manifest views/MANIFEST, built from commit 8eade923cfd9a8a0b921e7dd37d7e346068d5514; folder build/handoff
   manifest comparison: 24 passed, 0 failed

The top's sign-off run then compared the committed readable views with the built ones (``rebuilt``, 8 of 8):
the abstract and the three SDC files and the tap report equal byte for byte, and the Liberty models with no
entry that differs. The committed manifest is now the release build's. Only its commit line changed.

Against the README
------------------

The README carried release 1.1's figures until this run. The lane is the same layout, and its figures repeat.
The top's layout changed for mirrored copies (a die 2 rows lower, side pins on M4), and its figures moved
as below.

======================================  ==================  ==================
figure                                  release 1.1         release 1.2
======================================  ==================  ==================
top setup, sign-off                     +5.8 ps             +3.3 ps
top hold, sign-off                      +1.6 ps             +1.5 ps
top IR drop, VDD / VSS                  1.44% / 1.66%       1.70% / 1.60%
top clock slew at TT, sign-off          40.1 ps             43.2 ps
top power                               1,579 mW            1,580 mW
flat setup (func SS) / hold (func FF)   +9.4 / +6.0 ps      +4.8 / +5.4 ps
insertion at most, SS / FF              461.8 / 305.6 ps    467.0 / 311.6 ps
skew SS / FF                            38.5 / 30.7 ps      36.9 / 34.8 ps
tap spread SS / FF                      7.4 / 4.7 ps        10.1 / 8.1 ps
hold buffers, top / block               5.62% / 4.46%       5.50% / 4.44%
SLVT, top / block                       16.08% / 11.61%     19.10% / 11.98%
channels between lanes                  10.656 um           10.512 um
models against flat timing              within 1.0 ps       within 0.7 ps
top clock audit                         about 108 min       131 min
======================================  ==================  ==================

Every figure is within its target. The top's setup and hold margins stay thin.

CI
--

``bash .ci/run`` ran on a fresh clone of commit 4b59955 with an empty home folder (``env -i``, with only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``CI_JOBS=4`` set) while the release run went on, and
ended ``ci: 25 passed, 0 failed, 3789 s``. Commit 4b59955 adds only documents and records to 1da4f64.

Not run on this build: the activity run and its power prediction (``make activity``, ``make activity-power``),
which are not part of a release.
