Make signoff 6: the whole chain again on the RTL with all three repairs
=======================================================================

The top's RTL is that of make signoff 5 (34f7e93, ``runs/make_signoff_5.rst``), which holds the three repairs of
``runs/top_rtl_repair.rst``. Make signoff 5's final base top was lost with its machine before its phases 2 and 3
ran. The flow differs from make signoff 5's in one stage: the slew stage places a split net's new buffer or clone
on the line from the driver to the far loads, where the larger of the two nets' half-perimeters is least
(``flow/engine/slew_split.tcl``, ce807bf), in place of the far loads' centre, which had left the driver
``place29075`` with 180 um of wire and the new buffer's input at 375.5 ps against the Liberty's 320 ps. Every
target, constraint, thread count and other stage is make signoff 5's.

The build folder is a link to an empty folder outside the checkout, on a new machine. After
``scripts/restore_mtimes.sh``, the slice by ``make slice-final SLICE_THREADS=8`` and ``make slice-abstract
slice-picture``; then the top's phase 1 main lane (``make engine-build``) beside the slice sign-off (``signoff
run signoff/slice.toml -j 6 --record``, under the sign-off lock) and, after it, phase 1's side lane (``make
signoff-side-slice SIGNOFF_FLAGS=--record``) and the yield revision's synthesis and slice sign-off (``make
eco-yield-engine-synth YIELD_ENGINE_THREADS=4``, ``make eco-yield-signoff-slice YIELD_SIGNOFF_THREADS=4``).

Timeline (machine clock, 2026-12-30):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
slice stages                12:22 to 12:57   synthesis to GDS, abstract and pictures (the routed picture
                                             unchanged)
slice sign-off              12:57 to 13:06   ``SIGNOFF PASS slice-base: 28 passed; not applicable: frozen,
                                             antenna, rebuilt, levels, faults, record``: setup +18.7 ps, hold
                                             +1.9 ps; its ``--record`` rows equal make signoff 5's
                                             (``runs/signoff.csv`` unchanged)
yield side                  13:06 to 13:21   the yield top's synthesis, then ``SIGNOFF PASS slice-base: 28
                                             passed; not applicable: lock, frozen, antenna, rebuilt, levels,
                                             faults`` for the slice from the yield copy
                                             (``build/signoff-slice-yield.log``)
top synthesis to global     12:57 to 13:52   placed: 55,774 cells, setup TNS -959.9 ps at SS, hold -0.2 ps at
route                                        FF; clock tree: 62,626 cells, 3,671 hold buffers, hold -9.4 ps at
                                             FF; global route: no overflow, 62,757 cells, 3,782 hold buffers,
                                             setup TNS -6.4 ps at SS, hold +5.0 ps at FF and +17.4 ps at SS.
                                             Every figure equals make signoff 5's at the same stage: the
                                             stages repeat exactly at their thread counts
top detailed routing        13:52 to 14:50   14 threads, 58 min, peak 23.5 GB, 0 violations
fill, GDS, final report     14:50 to 14:58   setup -60.3 ps at SS (TNS -982.7 ps), hold -15.5 ps at FF and
                                             -6.6 ps at SS, 62,757 cells, 3,782 hold buffers, SLVT 10.0%, cell
                                             area 10,235.3 um2: make signoff 5's figures
phase 1, side lane          13:06 to 15:00   the qnan slice ECO rebuilt (4 threads beside the top), then
                                             ``SIGNOFF PASS slice-qnan: 28 passed; not applicable: lock,
                                             antenna, rebuilt, levels, faults, record`` (its ``--record`` rows
                                             equal make signoff 5's), the slice scan flush (4 chains),
                                             four-state reset and the qnan slice's scan flush: all PASS
timing ECO                  14:58 to 17:02   ``make engine-eco ENGINE_THREADS=14``: round 1 changed or added
                                             761 cells, round 2 312 cells, the same counts as make signoff 5;
                                             its report: setup -45.1 ps at SS, hold +0.2 ps at FF (make signoff
                                             5's figures); the stage's key written
slew stage, ce807bf         17:02 to 17:23   31 nets over 310 ps, 3 split: ``net29072`` (412 ps) had 4 of its 8
                                             loads moved to a buffer at (111.1, 124.1) um, half-perimeters 258.0
                                             um upstream and 89.4 um new; stopped in detailed routing, since
                                             that split kept the driver's wire as long as before (below)
slew stage, 38878eb         17:47 to 18:36   the loads cut at their widest gap: ``net29072``'s six loads at
                                             slices 4 and 0 moved to a buffer at (164.7, 119.1) um,
                                             half-perimeters 150.2 um upstream and 143.0 um new; 3 nets split
                                             by 3 buffers, 6 nets routed by the stage and 99 for pin access,
                                             59 other nets' wires changed by the router, 0 violations; its
                                             report: setup -45.6 ps at SS (TNS -758.8 ps), hold +0.2 ps at FF,
                                             63,637 cells, and no pin over a Liberty slew, capacitance or fanout
                                             limit at any corner (the timing ECO's report listed slew misses up
                                             to 357.8 ps; make signoff 5's slew stage left one, 375.5 ps at its
                                             split buffer's input)
gate stage                  18:36 to 18:47   ``make engine-eco-gate-vt ENGINE_THREADS=14``: 72 endpoints within
                                             5 ps, 44 gates and registers swapped, setup -45.6 to +0.5 ps at SS
                                             in func (TNS 0), hold +0.2 ps with ``scan_en`` free, every wire
                                             kept; FLW-0949: 0 nets over a Liberty slew limit, 0 pins still
                                             over a limit (make signoff 5: 1 net, 2 pins); its report: setup
                                             +0.5 ps at SS, hold +0.2 ps at FF and +6.1 ps at SS, no pin over a
                                             Liberty limit
slice-output hold stage     18:47 to 19:23   0 endpoints under 15 ps at fast, nothing added; 61 nets rerouted
                                             for pin access, 60 other nets' wires changed, 0 violations; its
                                             report: setup +0.5 ps at SS (TNS 0), hold +0.2 ps at FF and +6.1
                                             ps at SS, 63,637 cells, 3,984 hold cells, SLVT 11.3%, cell area
                                             10,427.7 um2, no pin over a Liberty slew, capacitance or fanout
                                             limit; then the pictures (``runs/pictures/engine_routed.png``
                                             changed); phase 1's main lane ended (``make engine-build`` exit 0)
==========================  ===============  =================================================================

``make engine-eco-slew-test ENGINE_THREADS=4`` on 38878eb's stage, after phase 1 (19:27 to 19:35): the same split,
then one base cell moved by a site, gives FLW-0971 and nothing is written. ``make unit`` passes, with
``tests/slew_split/run.sh``.

Phase 1 is done; the final base top is in ``build/engine/base``. Phases 2 and 3 have not run: none of engine-base,
engine-qnan or engine-yield is signed off on this top, and the top's checks, the views and the yield revision's
ECO, sizing stage and figures have not run on it. With the same build folder they resume with ``make
signoff-phase-2 signoff-phase-3 signoff-verdicts SIGNOFF_FLAGS=--record YIELD_SIGNOFF_SLICE=0``.

The split of ``net29072``
-------------------------

The timing ECO's database, read by a scratch script (its extraction at SS): the driver ``place29075``
(BUFx24 SLVT) at (280.5, 108.4) um drives ``operand_read_index`` pins of three slices, two of slice 5 at (278.5,
84.7) um (72.6 ps), three of slice 4 at (102.4, 84.7) um (386.6 to 386.8 ps) and three of slice 0 at (102.4, 165.0)
um (411.7 to 411.9 ps). The slew stage of ce807bf cut the loads at the median along x, which put two of the six
pins at x 102 um into the near group with slice 5's. The upstream net therefore still spanned both ends (258 um),
and the balanced place fell at the far end, as the old rule's had. The stage now cuts at the widest gap between the
first and the last quarter of the loads, here between x 102.8 and 278.3 um, so that slice 5's two pins stay with
the driver and the buffer takes all six far pins, on the line between at (164.7, 119.1) um: 126.5 um from the
driver, against 185 um at ce807bf and about 195 um before it. ``tests/slew_split/run.sh`` holds these pins.
