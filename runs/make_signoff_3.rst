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
phase 1, main lane          15:44 to 19:19   the top from synthesis (below); detailed routing 17:20 to 19:06
                                             (110 min, 21.0 GB, no violation left), fill, GDS and report to
                                             19:17; the timing ECO started at 19:17 and was stopped at 19:19
                                             with the chain, since its three rounds (about 3 hours) could not
                                             end inside the session
slice release               18:45 to 19:00   by hand beside the main lane, under the lock and with its own
                                             ``--out``: ``SIGNOFF PASS slice-base: 29 passed``
yield synthesis             18:45            ``make eco-yield-engine-synth YIELD_ENGINE_THREADS=6`` by hand, the
                                             first step of phase 2's yield ECO, ahead of it
stopped                     19:19            the chain, in the timing ECO's first round; every stage from
                                             synthesis to the routed database is keyed
phase 1, side lane          15:44 to 18:25   the qnan slice ECO rebuilt (15:44 to 18:04 at 4 threads beside
                                             the top), ``SIGNOFF PASS slice-qnan: 28 passed`` with make signoff
                                             2's figures and ``--record`` rows (lock PASS from the checkout);
                                             the slice scan flush (4 chains), four-state reset and the qnan
                                             slice's scan flush (3,696 flops): all PASS
==========================  ===============  =================================================================

The top's stages against engine route 10, the last run of the base top from synthesis (RTL before the repair,
``runs/engine_route_10.rst``), from the flow's reports (setup at SS and hold at FF in ps, ideal clocks at
placement):

=======================  ==================  =====================  =====================  ====================
figure                   placed              clock tree             global route           routed
=======================  ==================  =====================  =====================  ====================
setup at SS              -53.7 (-95.6)       -169.9 (-69.3)         -1.7 (-1.7)            -72.8 (-71.8)
setup TNS at SS          -515.6 (-308.1)     -21,691.2 (-4,287.6)   -4.9 (-1.7)            -2,126.1 (-582.8)
hold at FF               -0.2 (-0.3)         -7.6 (+5.1)            -8.3 (+1.3)            -36.4 (+1.8)
hold at SS               +9.9 (+10.1)        +4.8 (+16.8)           +5.6 (+15.7)           -44.3 (+17.9)
cells                    55,862 (55,345)     61,935 (61,819)        62,135 (61,839)        62,135 (61,839)
hold cells               0 (0)               3,105 (3,488)          3,216 (3,462)          3,216 (3,462)
=======================  ==================  =====================  =====================  ====================

Synthesis gave 47,160 cells of the top's own (47,191 before). Global routing ended with no overflow
(1,540,819 um against 1,550,321 um), so detailed routing started. The clock tree's worst setup path is a clock
gating check: ``u_message.message`` through the host buffer's message compare to the enable of a cloned entry
gate (``u_host_buffer.g_entry[3].u_gate.u_icg_clone108``), whose clock arrives 150 ps before the launching flop's.
The repair after global routing took it to -1.7 ps (787 s of ``repair_timing``). The hold misses at FF are input
ports to their registers (``dma_rd_tdata`` to ``u_host_buffer.port_data``); the input-hold pass at global routing
reported none (FLW-0996, 0 misses; the stage and the report both load the fast corner, and why the stage saw none is not yet read), and the timing ECO delays input misses at their registers on the routed database.


The routed database (before the timing ECO) has the same worst setup class as engine route 10: the host buffer's
``lane_index`` through repeater chains into the column registers' ``dma_word`` (-72.8 ps at SS), then a clock
gating check on a cloned column gate (-57.4 ps). Its hold misses are of a class that engine route 10 did not have
at this point: scan inputs to the first flop of their chain (``scan_in[32]`` to ``u_transmit.trn_tx_tdata[275]``,
-36.4 ps at FF) and a scan hop into ``u_control.u_status.snapshot_count[7]`` (-16.6 ps), besides the
``dma_rd_tdata`` inputs. The timing ECO repairs hold on the routed extraction; whether it clears these is for the
resumed run to show. The pictures ``engine_placed.png`` and ``engine_routed.png`` are of this run's placed and
routed (pre-ECO) databases.

Resume in the checkout with the same build folder: ``make engine-build`` (the rest of phase 1's main lane, whose
keys skip the top up to its routed database: the timing ECO, the slew stage and the pictures, about 4.5 hours),
then ``make signoff-phase-2 signoff-phase-3 signoff-verdicts SIGNOFF_FLAGS=--record`` (about 4 hours). Phase 1's
side lane and the slice sign-off have ended and need no rerun. The slice-base release is done; the other four
releases follow the chain.
