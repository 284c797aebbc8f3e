CI rehearsal on the frozen RTL
==============================

``bash .ci/run`` ran on a fresh clone of commit a0c5622 with an empty home folder, ``CI=true`` and
``CI_JOBS=4``, beside the top's whole sign-off run, which held 8 cores. It took 1,301 s in all, with the steps
side by side:

==========================  ========  ==========================  ========
step                        time      step                        time
==========================  ========  ==========================  ========
lane-flow                   134 s     function (sign-off, RTL)    1,081 s
top-flow                    549 s     lane-function               130 s
lane-early                  120 s     xcheck                      0 s
lane-scan                   2 s       recount-proof               36 s
lane-equiv                  18 s      recount-proof-bad-input     54 s
equiv-bad-input             53 s      targets                     19 s
top-equiv                   15 s      targets-bad-input           28 s
top-scan                    11 s      lane- and top-floorplan     3 s
flat-timing                 failed    flat-bad-input              failed
==========================  ========  ==========================  ========

17 steps passed and 2 failed. Both failures were the flat timing's, whose rules wrote into ``build/flat/inputs``
before anything had made that folder, which a fresh build folder shows and a reused one does not. With the
folder made in each rule (commit 03252bf), ``make flat-timing`` and ``make flat-timing-bad-input`` passed in the
same clone (204 figures passed, and the judge failed on each bad input), but the whole of ``bash .ci/run`` was not
repeated after the fix. The xcheck step took under a second (it takes 0.3 s by hand too), and its log ends with
XCHECK PASS.

The function step is the long one, because the mutant draw runs at 4 cores here. The layout steps finished
after 1,100 s, so CI stays under 30 minutes as long as the function step does.
