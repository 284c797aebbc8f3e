CI rehearsal
============

``bash .ci/run`` ran on a fresh clone with an empty home folder and ``CI=true``, as CI does. The sign-off run
of the RTL (lock, design, bench and mutants) passed in 612 s beside the layout runs, and the lane's flow went
through detailed routing, the final database and the views in 1,599 s (detailed routing alone took 1,505 s).

The top's flow then failed at once: it reads the lane's abstract view, which the lane's CI target did not
build. The lane's CI target now builds it; with that change the top's CI target ran in the same clone in 4
minutes through detailed routing and exited 0 with every failure listed, and the floorplan check of the top
passed all 13 checks.

==============================  =============  =============
figure                          lane           top
==============================  =============  =============
setup at SS                     +15.3 ps       -94.5 ps
hold                            +11.0 ps       -4.1 ps
router DRC violations           38             0
tap spread at SS                n/a            4.6 ps
hold buffers                    3.3% (tree)    8.1% of the top's cells
==============================  =============  =============

These differ from the runs by hand (lane 54 violations and +13.65 ps, top -50.0 ps and -8.2 ps), which used
lane views and repair passes from other states of the work tree. The committed flow's figures are the ones above.
After the fix the separate early sign-off of the top ran in the same clone and gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing (62,170 timed endpoints). The whole of ``bash .ci/run`` was
not repeated after the fix.
