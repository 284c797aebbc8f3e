Hand-off views of release 1.1 from a clean rebuild
==================================================

Release 1.1 was signed off from one ``make signoff`` run, which builds no hand-off views. To give 1.1 views of
its own, a clean checkout of commit 8f0992d was built at 06:41 UTC on 2026-12-24 with a build folder that began
empty: ``make lane-ci top-ci handoff check-models check-four-copies``, at the flow's pinned four threads. Commit
8f0992d adds only the ``[power]`` workload to both locked limits files, which no flow step reads.

==========================  =======  ========
step                        verdict  time (s)
==========================  =======  ========
lane-ci                     pass          273
top-ci                      pass          882
handoff                     pass          645
check-models                pass          180
check-four-copies (R0)      pass           45
==========================  =======  ========

Same layouts
------------

The final files of both levels were compared by SHA-256 with the release build of 1.1:

==============================  ==========================================================
file                            against the release build
==============================  ==========================================================
lane, top ``6_final.def``       equal
lane, top ``6_final.v``         equal
lane, top ``6_final.spef``      equal
lane views SS, TT, FF (.lib)    equal
lane abstract                   equal
top tap report                  equal
lane, top ``6_final.gds``       differ in the file; equal with the dates of every BGNLIB and
                                BGNSTR record set to zero
==============================  ==========================================================

The GDS writers stamp the library and each structure with the time of writing, and nothing else differs. The
flow repeats exactly at four threads, so the views below are those of the layouts that the 1.1 sign-off judged.

Figures
-------

::

   clock insertion SS: mean 410.6 ps, min 395.8 ps, max 434.3 ps over 79387 clock pins (flops and register files)
   clock insertion TT: mean 322.7 ps, min 310.1 ps, max 338.9 ps over 79387 clock pins (flops and register files)
   clock insertion FF: mean 275.0 ps, min 263.2 ps, max 293.9 ps over 79387 clock pins (flops and register files)
   # clk counts from u_lane7/u_pbuf.queue_data[2329]$_DFFE_PP_/CLK, with the mean register arrival at SS 408.0 ps, TT 317.1 ps, FF 267.9 ps.
   abstract check: 10 passed, 0 failed
   budget check: 1 passed, 0 failed
   model check: 56 passed, 0 failed        (largest difference 1.0 ps, mrsp_credit clock to output at SS)
   four copies R0: PASS                    (5,223 pin shapes of each copy on track, every copy linked)

The 1.0 views had given an SS mean of 413.8 ps and a header of 411.2 ps. The integration notes now carry these
figures. Not run on this rebuild: the sign-off command, whose verdicts on the same layouts are the release
build's.
