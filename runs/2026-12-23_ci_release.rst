CI rehearsal on the release tree
================================

``bash .ci/run`` ran on a fresh clone of commit 5fea22f with an empty home folder (``env -i``, with only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``CI_JOBS=4`` set), beside the whole ``make signoff``
run on another clone of the same commit. It took 2,351 s and ended ``ci: 25 passed, 0 failed``.

==========================  ========  ==========================  ========
step                        time      step                        time
==========================  ========  ==========================  ========
lane-flow                   127 s     function (sign-off, RTL)    1,433 s
top-flow                    621 s     lane-function               242 s
lane-early                  134 s     xcheck                      0 s
lane-scan                   2 s       recount-proof               134 s
lane-equiv                  21 s      recount-proof-bad-input     190 s
equiv-bad-input             55 s      handshake-proof             23 s
top-equiv                   25 s      handshake-proof-bad-input   74 s
top-scan                    17 s      pbuf-read-proof             16 s
flat-timing                 193 s     pbuf-read-proof-always      15 s
flat-bad-input              1 s       pbuf-read-proof-bad-input   5 s
targets                     17 s      late-line-bad-input         219 s
targets-bad-input           25 s      lane- and top-floorplan     3 s
==========================  ========  ==========================  ========

The function and proof steps run beside the layout steps, so the whole run is the function step's time plus
the proofs that follow it. The run before this one, on commit 478ab78, failed the function step's design check
on 13 bench runs against the limit of 12 (``fail bench/runs: 13 runs (at most 12)``), which commit 5fea22f
mended by running the prefetch flush streams inside ``test=review_r6``.

The machine was shared with the sign-off run, so the times are longer than on an idle machine.
