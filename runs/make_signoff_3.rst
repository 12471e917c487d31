make signoff 3: the whole chain on the repaired RTL
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in the checkout, whose ``build/`` is a link to an empty folder outside it
(the machine is new and held no earlier build), started at 38bfd0b. This is the new run of the base top that issue
24 asks for: every stage from synthesis on runs on the repaired RTL (``runs/top_rtl_repair.rst``), and the qnan and
yield revisions follow on the new top. The slices' RTL is unchanged. Threads are pinned as the Makefile pins them
(8 a lane in phase 1). The chain needs about 12 hours, more than a session, so it is resumed across sessions from
its keyed stages and phase targets; each resume names its commit here.

Timeline (machine clock, 2026-12-27):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
slice stages, abstract      14:21 to 15:27   synthesis to GDS, by ``make slice-final SLICE_THREADS=8`` and
                                             ``make slice-abstract slice-picture`` ahead of the chain; the
                                             routed picture is byte-identical to the committed one
chain started, 38bfd0b      15:28
slice sign-off              15:28 to 15:44   ``SIGNOFF PASS slice-base: 28 passed; not applicable: frozen,
                                             antenna, rebuilt, levels, faults, record`` (lock PASS); every
                                             figure and ``--record`` row equal to make signoff 2's
phase 1, main lane          15:44 to         the top from synthesis (below); detailed routing from 17:20
phase 1, side lane          15:44 to 18:25   the qnan slice ECO rebuilt (15:44 to 18:04 at 4 threads beside
                                             the top), ``SIGNOFF PASS slice-qnan: 28 passed`` with make signoff
                                             2's figures and ``--record`` rows (lock PASS from the checkout);
                                             the slice scan flush (4 chains), four-state reset and the qnan
                                             slice's scan flush (3,696 flops): all PASS
==========================  ===============  =================================================================

The top's stages against engine route 10, the last run of the base top from synthesis (RTL before the repair,
``runs/engine_route_10.rst``), from the flow's reports (setup at SS and hold at FF in ps, ideal clocks at
placement):

=======================  ==================  =====================  =====================
figure                   placed              clock tree             global route
=======================  ==================  =====================  =====================
setup at SS              -53.7 (-95.6)       -169.9 (-69.3)         -1.7 (-1.7)
setup TNS at SS          -515.6 (-308.1)     -21,691.2 (-4,287.6)   -4.9 (-1.7)
hold at FF               -0.2 (-0.3)         -7.6 (+5.1)            -8.3 (+1.3)
hold at SS               +9.9 (+10.1)        +4.8 (+16.8)           +5.6 (+15.7)
cells                    55,862 (55,345)     61,935 (61,819)        62,135 (61,839)
hold cells               0 (0)               3,105 (3,488)          3,216 (3,462)
=======================  ==================  =====================  =====================

Synthesis gave 47,160 cells of the top's own (47,191 before). Global routing ended with no overflow
(1,540,819 um against 1,550,321 um), so detailed routing started. The clock tree's worst setup path is a clock
gating check: ``u_message.message`` through the host buffer's message compare to the enable of a cloned entry
gate (``u_host_buffer.g_entry[3].u_gate.u_icg_clone108``), whose clock arrives 150 ps before the launching flop's.
The repair after global routing took it to -1.7 ps (787 s of ``repair_timing``). The hold misses at FF are input
ports to their registers (``dma_rd_tdata`` to ``u_host_buffer.port_data``); the input-hold pass at global routing
reported none (FLW-0996, 0 misses; why it saw none is not yet read), and the timing ECO delays input misses at their registers on the routed database.

