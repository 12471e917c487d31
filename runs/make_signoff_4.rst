make signoff 4: the whole chain on the RTL with the status repair
==================================================================

The top's RTL now holds three repairs (``runs/top_rtl_repair.rst``): the kept grants by destination and
``COUNT_DONE`` modulo 65,536 (4144f60), on which make signoff 3 signed off engine-base and engine-qnan, and the status
crossing that discards its first capture after a fabric reset (7f38af0). The base top is laid out again from
synthesis, a new run rather than an ECO on make signoff 3's routed top, since the machine is new and held none of
make signoff 3's build. Every ECO stage of make signoff 3 (timing ECO, slew stage, gate threshold-voltage stage,
slice-output hold stage, the qnan slice ECO, the yield ECO, its swap stage) runs again in the chain, with the yield
sizing stage (9215329) after the swap stage. No yield or qnan patch touches ``rtl/status_crossing.sv``; every
patch still applies with ``--fuzz=0`` after the bench change.

The build folder is a link to an empty folder outside the checkout. The chain runs as in make signoff 3: the slice
from RTL and its sign-off, then ``make signoff-phase-1``, ``signoff-phase-2``, ``signoff-phase-3`` and
``signoff-verdicts`` with ``SIGNOFF_FLAGS=--record``, resumed across sessions from their keyed stages. Threads are
pinned as the Makefile pins them.

Timeline (machine clock, 2026-12-28):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
slice stages and sign-off   16:48 to 18:09   ``make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6``
                                             from 564ce46 (the slice's RTL as at 38bfd0b): synthesis to GDS,
                                             abstract, pictures byte-identical to the committed ones, then
                                             ``SIGNOFF PASS slice-base: 28 passed; not applicable: frozen, antenna,
                                             rebuilt, levels, faults, record``; its ``--record`` rows equal
                                             make signoff 3's (``runs/signoff.csv`` unchanged)
phase 1 started, 7f38af0    18:00            ``make signoff-phase-1 SIGNOFF_FLAGS=--record``: the top from
                                             synthesis (8 threads) beside the qnan slice ECO (4 threads)
revision tests, by hand     18:09 to 18:55   ``make eco-yield-test``: ``eco-yield-test: PASS`` (every engine
                                             bench run of the yield revision passes with the new
                                             ``reset_fabric`` rounds, workload 4,483 cycles for 2,048 flits);
                                             ``make eco-qnan-test``: ``eco-qnan: PASS, the base fails and the
                                             revision passes``, and its judge fails on swapped logs
yield slice sign-off        18:42 to 18:58   ``make eco-yield-signoff-slice YIELD_SIGNOFF_THREADS=6`` (the base
                                             slice from the yield copy, whose bench is the yield top's):
                                             ``SIGNOFF PASS slice-base: 28 passed``; engine-yield's sign-off
                                             will reuse it (``YIELD_SIGNOFF_SLICE=0``)
top placed, clock tree      18:27, 18:51     figures below
yield synthesis             18:59            ``make eco-yield-engine-synth YIELD_ENGINE_THREADS=6`` by hand,
                                             the first step of phase 2's yield ECO, ahead of it
top global route            19:30            no overflow; detailed routing started (below)
phase 1, side lane          18:00 to 21:52   the qnan slice ECO rebuilt (to 21:31 at 4 threads beside the
                                             top), then ``SIGNOFF PASS slice-qnan: 28 passed; not applicable:
                                             lock, antenna, rebuilt, levels, faults, record`` (lock PASS from
                                             the checkout; setup +11.2 ps, hold +3.8 ps; its ``--record``
                                             rows equal make signoff 3's), the slice scan flush (4 chains),
                                             four-state reset and the qnan slice's scan flush (3,696 flops):
                                             all PASS
top detailed routing        19:30 to 22:20   the first pass left 21,313 violations, the second optimization
                                             iteration had 5,266 at 70% at 21:49 (19.8 GB), and the fourth
                                             ended with 107 at 22:15; the session's stop ended the run
==========================  ===============  =================================================================

Resumed on 2026-12-28 at 23:25 with the same build folder, at 93e0532, which gives detailed routing and the ECO
stages 14 threads (they run alone; the thread count is part of each stage's key):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
``make engine-final``       23:25 to 01:37   ``ENGINE_THREADS=8 ENGINE_ROUTE_THREADS=14``: synthesis ran again
                                             (``make ci`` had keyed it at 4 threads) and gave the same
                                             database, so floorplan to global routing were skipped by their
                                             keys; detailed routing 23:29 to 01:26 (1 h 57 min, 14 threads,
                                             peak 23.7 GB): 0 violations after the 58th optimization
                                             iteration; fill, GDS and the final report
timing ECO, first run       01:41 to 03:01   ``make engine-build``: round 1 repaired (439 slew buffers on 412
                                             nets over 290 ps at SS, 84 drivers sized up, 374 cells at input
                                             registers for 364 hold misses, 6 hold buffers), 1,015 cells changed
                                             or added; with every signal wire removed its incremental global
                                             route ran 80 minutes on one thread and stopped on GRT-0232
                                             (congestion too high); the stage kept no key
timing ECO, 9171d66         03:04 to         ``make engine-build`` again: round 1, which routes every net anew,
                                             now has the flow's own full global route (its arguments and
                                             ``-resistance_aware``): no overflow after 5 extra iterations,
                                             1,563,154 um, 12 minutes; detailed routing from 03:33 (14 threads):
                                             31,122 violations after the first pass, 6,651 after the second
                                             optimization iteration (04:55), 0 after the last (about 05:45);
                                             round 2 (from 06:00) changed or added 325 cells on round 1's
                                             extraction (134 slew buffers, 11 cells at input registers) and
                                             routes their 703 nets incrementally; then round 3, the slew, gate threshold-voltage and
                                             slice-output hold stages and the pictures
==========================  ===============  =================================================================

The routed top before the timing ECO, from the flow's final report (``report_final.log``): setup -29.6 ps at SS
(TNS -178.9 ps), hold -1.4 ps at FF and -3.3 ps at SS, 61,951 cells, 3,012 hold cells, cell area 10,150.2 um2,
SLVT 9.1%. Make signoff 3's routed top read -72.8 ps at SS before its timing ECO.

The top's stages against make signoff 3's (in brackets), from the flow's report (``report_*`` logs; setup at SS
and hold at FF in ps, ideal clocks at placement):

=======================  ==================  =====================  ==================
figure                   placed              clock tree             global route
=======================  ==================  =====================  ==================
setup at SS              -54.5 (-53.7)       -95.2 (-169.9)         -17.3 (-2.7)
setup TNS at SS          -472.8 (-515.6)     -18,606.7 (-21,691.2)  -40.5 (-9.5)
hold at FF               -0.2 (-0.2)         -10.3 (-7.6)           +2.9 (+5.1)
hold at SS               +9.8 (+9.9)         +10.6 (+4.8)           +14.1 (+21.2)
cells                    55,879 (55,862)     62,208 (61,935)        61,951 (62,135)
hold cells               0 (0)               3,330 (3,105)          3,012 (3,216)
=======================  ==================  =====================  ==================

Make signoff 3's global-route figures in brackets are those of its corrected report (extraction before the SDC).
Global routing ended with no overflow (1,551,367 um of wire; M2 at 38.8% of its resource, the most), so detailed
routing started at 19:30. The worst setup path at global routing runs from the west strip's port register
``u_transport_ports.rx_user[14]`` across the spine through five wire buffers (about 210 ps) and the receive
dispatch's bank compare to ``u_dispatch.dispatch_bank[1]``, with its launching clock 62 ps later than the
capturing one: a path that the timing ECO's setup rounds size on the routed extraction.

Synthesis gave 47,142 cells of the top's own and 14,610 flops (make signoff 3: 47,160).

Where the chain stands
----------------------

At 22:15 the top's detailed routing was in its fifth optimization iteration; the rest of phase 1's main lane (fill,
GDS, the report, the timing ECO, the slew, gate and slice-output hold stages, the pictures), phases 2 and 3 and the
verdicts follow. The session's stop ends the route, so the chain resumes in a later session with the same build
folder by ``make engine-build`` (the rest of phase 1's main lane: the top's stages through global routing are
skipped by their keys, and detailed routing runs again, about 3 hours at this rate; phase 1's side lane has ended
and needs no rerun), then ``make signoff-phase-2 signoff-phase-3 signoff-verdicts SIGNOFF_FLAGS=--record``. On a new machine the whole
chain runs again from ``make signoff-slice``. engine-yield's sign-off can reuse the yield slice run above with
``YIELD_SIGNOFF_SLICE=0`` where the build folder is kept.

``make ci`` in the checkout at db13cb8 (after ``pip install pytest numpy``, as ``.ci/run`` does on a new
machine): exit 0, with the model tests, the unit tests (``stage_key`` 54 passed), the function checks of both
levels, the slice floorplan test and both early runs passing.


How it ended
------------

The session's stop on 2026-12-29 ended the timing ECO in round 2's incremental routing, before the stage wrote its
key. The next session ran on a new machine without this build folder, so make signoff 4's layout was never
finished and none of its tops was signed off. Meanwhile the status crossing was mended again (34f7e93), and the
whole chain runs anew on that RTL as make signoff 5 (``runs/make_signoff_5.rst``).
