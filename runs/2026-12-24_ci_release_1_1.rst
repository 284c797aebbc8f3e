CI rehearsal on the tree of release 1.1
=======================================

``bash .ci/run`` ran on a fresh clone of commit d74564f with an empty home folder (``env -i``, with only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``CI_JOBS=4`` set), from 00:42 UTC on 2026-12-24,
beside the whole ``make signoff`` run of release 1.1 on another clone. It took 3,949 s and ended
``ci: 25 passed, 0 failed``.

==========================  ========  ==========================  ========
step                        time      step                        time
==========================  ========  ==========================  ========
lane-flow                   239 s     function (sign-off, RTL)    2,059 s
top-flow                    1,047 s   lane-function               424 s
lane-early                  204 s     xcheck                      1 s
lane-scan                   3 s       recount-proof               374 s
lane-equiv                  33 s      recount-proof-bad-input     567 s
equiv-bad-input             114 s     handshake-proof             31 s
top-equiv                   29 s      handshake-proof-bad-input   103 s
top-scan                    17 s      pbuf-read-proof             24 s
flat-timing                 324 s     pbuf-read-proof-always      20 s
flat-bad-input              2 s       pbuf-read-proof-bad-input   6 s
targets                     30 s      late-line-bad-input         339 s
targets-bad-input           43 s      lane- and top-floorplan     5 s
==========================  ========  ==========================  ========

The run shared the machine with the lane's and the top's sign-off runs, so its times are about 1.5 to 3 times
those of the version 1.0 rehearsal (2,351 s), which also shared its machine. The top's flow now includes the
taps stage at TT and, in this tree, the extra global-routing pass at M2's reduced reserve.
