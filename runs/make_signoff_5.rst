make signoff 5: the whole chain on the RTL with all three repairs
=================================================================

The top's RTL at 34f7e93 holds the three repairs of ``runs/top_rtl_repair.rst``: the kept grants by destination
and ``COUNT_DONE`` modulo 65,536 (4144f60), and the status crossing as mended at 34f7e93, whose first capture after a
fabric reset is the base of the ``EVENTS`` comparison and whose ``STATUS`` and counters show from the second. Make
signoff 4 (``runs/make_signoff_4.rst``, RTL at 7f38af0) routed its top clean and was in its timing ECO when its
session stopped; the machine was then replaced and its build folder was not kept, so nothing of make signoff 4's
layout remains. The whole chain therefore runs again from the slice, on a new machine, with the same targets and
thread counts. No yield or qnan patch touches ``rtl/status_crossing.sv``; every patch applies with ``--fuzz=0``,
and both patched copies hold the mended ``status_crossing.sv``.

The build folder is a link to an empty folder outside the checkout. After ``scripts/restore_mtimes.sh``:

Timeline (machine clock, 2026-12-29):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
slice stages and sign-off   14:48 to 15:31   ``make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6``
                                             (slice RTL unchanged since 38bfd0b): synthesis to GDS, abstract,
                                             pictures; the sign-off from 15:21 read the RTL and bench of
                                             34f7e93, then in the working tree: ``SIGNOFF PASS
                                             slice-base: 28 passed; not applicable: frozen, antenna, rebuilt,
                                             levels, faults, record``: setup +18.7 ps, hold +1.9 ps, its
                                             ``--record`` rows equal to make signoff 3's and 4's
                                             (``runs/signoff.csv`` unchanged)
phase 1 started, 34f7e93    15:32            ``make signoff-phase-1 SIGNOFF_FLAGS=--record``: the top from
                                             synthesis (8 threads) beside the qnan slice ECO (4 threads)
top synthesis, placement    15:32 to 15:48   47,088 cells (make signoff 4: 47,142); placed setup -23.1 ps at
                                             SS (TNS -959.9 ps), hold -0.2 ps at FF (ideal clocks)
yield synthesis, by hand    16:01            ``make eco-yield-engine-synth YIELD_ENGINE_THREADS=4``, then
                                             ``make eco-yield-signoff-slice YIELD_SIGNOFF_THREADS=4``, ahead of
                                             phase 2, while the top's stages before detailed routing leave
                                             cores free
top clock tree              15:48 to 16:04   setup -123.1 ps at SS (TNS -8,697.3 ps), hold -9.4 ps at FF,
                                             62,626 cells, 3,671 hold buffers
yield side, by hand         16:01 to 16:20   yield synthesis done; ``SIGNOFF PASS slice-base: 28 passed; not
                                             applicable: lock, frozen, antenna, rebuilt, levels, faults`` for
                                             the slice from the yield copy (``build/signoff-slice-yield.log``),
                                             which engine-yield's sign-off reuses with ``YIELD_SIGNOFF_SLICE=0``
top global route            16:04 to 16:23   no overflow after extra iterations, 1,550,895 um; setup -4.8 ps
                                             at SS (TNS -6.4 ps), hold +5.0 ps at FF and +17.4 ps at SS,
                                             62,757 cells, 3,782 hold buffers; detailed routing from 16:23
                                             (14 threads): 18,602 violations at 90% of the first pass
top detailed routing        16:23 to 17:40   14 threads, 1 h 10 min, peak 23.5 GB: 21,561 violations after the
                                             first pass, 5,982 after the first optimization iteration, 0 after
                                             the last; 1,428,255 um of wire
fill, GDS, final report     17:40 to 17:50   setup -60.3 ps at SS (TNS -982.7 ps), hold -15.5 ps at FF (TNS
                                             -98.1 ps) and -6.6 ps at SS, 62,757 cells, 3,782 hold buffers,
                                             SLVT 10.0%, cell area 10,235.3 um2
phase 1, side lane          15:32 to 17:40   the qnan slice ECO rebuilt (4 threads beside the top), then
                                             ``SIGNOFF PASS slice-qnan: 28 passed; not applicable: lock,
                                             antenna, rebuilt, levels, faults, record`` (setup +11.2 ps, hold
                                             +3.8 ps; its ``--record`` rows equal make signoff 3's and 4's), the
                                             slice scan flush (4 chains), four-state reset and the qnan slice's
                                             scan flush: all PASS
timing ECO                  17:50 to 20:05   ``make engine-eco ENGINE_THREADS=14`` in phase 1's main lane:
                                             round 1 changed or added 761 cells (464 slew buffers on 346 nets,
                                             98 drivers sized up, 58 cells resized for setup, 27 cells at input
                                             registers, 15 hold buffers, 44 scan-enable cluster buffers) and
                                             routes every net anew: full global route without overflow,
                                             1,561,864 um; detailed routing 21,434 violations after the first
                                             pass, 0 after the last (18:57); round 1's extraction: setup -54.1
                                             ps at SS on the host buffer's cloned entry gates; round 2 changed
                                             or added 312 cells (103 slew buffers, 33 drivers sized up, 26
                                             cells sized for setup to +0.2 ps on round 1's wires, 154 cells at
                                             input registers for 146 misses), 605 nets routed incrementally, 0
                                             violations (47 min); round 3 swapped 74 cells on round 2's
                                             extraction, setup left at -45.1 ps, 10 slew drivers to SLVT, every
                                             routed net's wire kept; the stage's key written at 20:05
slew stage                  20:05 to 20:43   ``make engine-eco-slew ENGINE_THREADS=14``: 31 nets over 310 ps on
                                             the extracted wires, 3 split by 3 buffers, 6 nets routed by the
                                             stage and 99 for pin access, 56 other nets' wires changed by the
                                             router, 0 violations; its report: setup -45.6 ps at SS (TNS
                                             -758.7 ps), hold +0.2 ps at FF
gate stage, first run       20:43 to 20:58   41 gates and launching registers swapped for 72 endpoints within
                                             5 ps: setup -45.6 to -6.0 ps at SS (one endpoint,
                                             ``u_credits.live[2][11]``), hold +0.2 ps with ``scan_en`` free
trial, scratch              21:05 to 21:10   on that result, only the capturing register
                                             ``u_credits.live[2][11]`` to its SLVT twin: setup +0.5 ps, hold
                                             +0.2 ps with ``scan_en`` free (nothing kept)
gate stage, d5eb1fb         21:14 to 21:26   the stage now tries the capturing register of a data endpoint
                                             too; phase 1 was stopped in the slice-output hold stage on the old
                                             result and resumed by ``make engine-build`` (every earlier stage
                                             skipped by its key): 44 cells swapped, setup -45.6 to +0.5 ps at
                                             SS in func (TNS 0), hold +0.2 ps with ``scan_en`` free, every wire
                                             kept; one net over a Liberty slew limit, 2 pins, left as they were
gate stage's test           21:27 to 21:38   ``make engine-eco-gate-vt-test ENGINE_THREADS=2`` on d5eb1fb's stage:
                                             the injected move, family and wire faults give FLW-0951, FLW-0952
                                             and FLW-0953, and no result is written
slice-output hold stage     21:26 to 22:10   on the new gate stage's result: 0 endpoints under 15 ps at fast,
                                             nothing added; 60 nets rerouted for pin access, 0 violations; its
                                             report: setup +0.5 ps at SS (TNS 0), hold +0.2 ps at FF and +6.1
                                             ps at SS, 63,637 cells, 3,984 hold cells, SLVT 11.3%, cell area
                                             10,427.7 um2; then the pictures (``runs/pictures/engine_*.png``);
                                             phase 1's main lane ended
==========================  ===============  =================================================================

The worst setup paths at global routing are input ports to their port registers in ``u_transport_ports``
(``trn_tx_credit_count[4]`` to ``grant_count[4]``, -4.8 ps; ``trn_rx_tdata[13]``, -1.3 ps), where make signoff 4's
top read -17.3 ps on a receive-dispatch path across the spine.

The routed top before the timing ECO, from the flow's final report: the worst setup path at SS runs from
``u_host_buffer.lane_index[0]`` to ``g_column[6].u_column.dma_word[63]`` (-60.3 ps), the class of make signoff 3's
and 4's worst paths (-72.8 and -29.6 ps there); the worst hold paths at FF run from host-buffer entries to the
columns' ``dma_word`` and the leaf table's ``words_b_value`` (-15.5 to -12.0 ps). The timing ECO repairs both on the
routed extraction.

The timing ECO's report (``report_eco``): setup -45.1 ps at SS (TNS -754.5 ps), hold +0.2 ps at FF and +15.2 ps at
SS, 63,634 cells, 3,984 hold cells, SLVT 11.3%, cell area 10,427.4 um2 (make signoff 3 at this point: -19.1 ps).
The misses are the class that make signoff 3's ECO left and its gate threshold-voltage stage closed: clock-gating
checks on the ENA pins of the host buffer's cloned entry gates (``u_host_buffer.g_entry[*].u_gate.u_icg_clone*``,
ICGx5 RVT), launched by ``u_message.message[2]``, whose clock arrives 149 ps after the gates' (551.5 against 402.9
ps at SS). The worst path's last buffer (``wire34003``, BUFx16f SLVT) drives 29.2 fF to seven loads, with 53.0 ps of
wire delay and 159.6 ps of slew at the gate's ENA, and the gate's setup time is 91.5 ps. Round 2 had sized these
paths to +0.2 ps on round 1's wires; its own cells' new wires cost the rest. The ECO's enable splitting
(``split_gate_enables``) runs after the setup sizing, on the estimate, and so found no gate with a miss in either
round (FLW-0995, 0 nets). Whether the gate stage's swaps (gates to faster twins, the launching register to SLVT)
close 45 ps is read on its result.

One slew miss is left on the gate stage's result, from the slew stage: the flow's report reads 375.5 ps at
``eco_slew_buffer_1/A`` against the Liberty's 320 ps. The slew stage split ``net29072`` (412 ps, driver
``place29075`` at (280.5, 108.4) um, 8 loads) by moving 4 loads to a new buffer at the centre of those loads, (102.2,
124.9) um, about 180 um from the driver, so the driver's wire to the new buffer stays long. The gate stage's slew
swaps found no faster driver for it (FLW-0949: 1 net over a Liberty limit, 0 drivers swapped). Sign-off's slew check
judges it; the slew stage has to keep the split buffer near the driver's side or answer the driver's segment too.

How it ended
------------

Phase 1 ended at 22:10 with the final base top, the flow's report at setup +0.5 ps at SS (TNS 0) and hold +0.2 ps
at FF, and one Liberty slew miss at ``eco_slew_buffer_1/A`` (375.5 ps against 320 ps). Phases 2 and 3 did not run
in that session: none of engine-base, engine-qnan or engine-yield was signed off on this top, and neither the
top's own checks nor the views ran on it. The next session ran on a new machine without this build folder, so
make signoff 5's layout is lost but for its pictures (``runs/pictures/engine_*.png``, committed at 22e67c6). The
slew stage now places a split net's new cell between the driver and the far loads (ce807bf), and the whole chain
runs again as make signoff 6 (``runs/make_signoff_6.rst``).
