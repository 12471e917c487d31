make signoff 2: the whole chain from a clean clone (started at ea789ae)
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a new clone of the repository with an empty ``build/`` (clean build 3,
``/var/cache/allreduce/clean3``, outside the checkout), at 8 threads a lane as the Makefile pins them. The
specification's lock lies beside the clone as it does beside the checkout, so the lock check runs there. The chain
needs about 9 hours, more than a session, so it is resumed across sessions from its keyed stages. Each resume
names its commit here.

Timeline (machine clock, 2026-12-26):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
start, commit ea789ae       16:36
slice stages, abstract      16:36 to 17:16   synthesis to GDS from RTL
slice sign-off              17:16 to 17:23   ``SIGNOFF PASS slice-base: 28 passed; not applicable: frozen,
                                             antenna, rebuilt, levels, faults, record`` (lock PASS); its
                                             record rows equal make signoff 1's
phase 1, main lane          17:23 to 18:59   top synthesis, floorplan, placement, tree, global routing, then
                                             detailed routing (stopped, below)
pull to 00dcf5c             18:45            the commits since ea789ae change only the yield ECO, its RTL
                                             patch and records, so the stages run so far stand
stopped                     18:59            the top's detailed routing, at its first iteration
resumed                     20:12            slice stages skipped by key; slice sign-off again
stopped                     20:35            in the slice sign-off
==========================  ===============  =================================================================

At 18:56 the yield ECO (``make eco-yield-engine``, run by hand from the checkout on the signed-off top) reached its
detailed routing while this chain's top router ran. The two routers held about 21 GB and 18.6 GB, and the kernel
killed the ECO's. The yield ECO's incremental routing therefore needs as much memory as a whole top router. Its
threshold (``YIELD_ENGINE_ROUTE_MEMORY``, 30,000 MB by default in ``make signoff``) stays as it is. The by-hand
run had lowered it to 14,000 MB. This chain cannot end in the session, so it was stopped to route the yield ECO
alone. It is resumed by ``make signoff SIGNOFF_FLAGS=--record`` in the same clone. Its keys skip every finished
stage, and the top's detailed routing starts again.

Resumed at 20:12, still at 00dcf5c, once the yield ECO's routing had ended. It ran the slice's stages (skipped by
their keys) and the slice sign-off again. At 20:29 the kernel killed the main process of the yield revision's
sign-off, which held 16.2 GB, beside it. The sign-off's other processes and this chain's slice sign-off were still
running. At 20:35 the chain was stopped again, so that the yield revision could be repaired and signed off alone.
The top's main sign-off process alone reaches 16 GB. A top sign-off therefore runs beside light jobs only, never
beside a second sign-off or a router.

Results so far: the slice sign-off above. ``scripts/signoff_table.py`` on its report gives the figures of make
signoff 1 to the tenth of a ps. Utilization is 45.2%, the die 13,799 um2 (164.9 x 83.7 um), setup in func +18.7 /
+234.1 / +299.4 ps at SS / TT / FF (TNS 0), and hold +19.6 / +8.4 / +1.9 ps in both modes. Port skew is 34.5 ps,
clock slew at TT 47.3 ps, IR drop 0.48%, and DRC and router violations are 0. Nothing of the top is judged yet.

Not resumed again in this session: the rest of the session went to the yield revision's runs, each of which needs
the machine's memory alone (a top sign-off) or nearly so. The next resume pulls the clone to the newest commit
first. The yield ECO, its swap stage and its sign-off then run in phases 2 and 3 with the scripts that gave
``SIGNOFF PASS engine-yield`` (``runs/engine_yield_eco.rst``). The base stages' keys are unchanged by the commits
since ea789ae.

Third resume (2026-12-27)
-------------------------

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
pull to e811446, resumed    00:30            ``make signoff SIGNOFF_FLAGS=--record``; slice stages skipped by
                                             key, slice sign-off again
phase 1, main lane          00:38 to         top stages through global routing skipped by key; the top's
                                             detailed routing run again, since its last run had not finished
                                             (00:40 to 02:25, no violation left), GDS and report to 02:39;
                                             the timing ECO from 02:39: round 1 routed in full to 04:30,
                                             round 2 to 05:36, round 3 (threshold-voltage swaps) to 05:41;
                                             the slew stage 05:41 to 07:07 (5 buffers, 10 nets, 98 for pin
                                             access, 71 other nets' wires changed, routing ended with no
                                             violation), pictures; phase 1 ended at 07:12, both lanes exit 0
phase 2                     07:12            started (the top's sign-off beside the yield ECO), and ended by
                                             the stop of the session, since it needs about 90 minutes
phase 1, side lane          00:38 to 03:21   the qnan slice ECO (first built in this clone, 2 h 24 min at 4
                                             threads beside the top's router), ``SIGNOFF PASS slice-qnan: 28
                                             passed`` (lock PASS from the checkout), then the slice scan flush
                                             (4 chains, 3,684 flops), four-state reset and the qnan slice's
                                             scan flush (3,696 flops): all PASS
pull to bd09580             01:58            the sign-off lock (below); only ``Makefile``, ``eco.mk`` and the
                                             README changed, none of them an input of a stage key or of the
                                             patched copies
slice releases              03:21 to 03:41   by hand beside the main lane, each with its own ``--out`` and under
                                             the lock: ``signoff run signoff/slice.toml --release`` gives
                                             ``SIGNOFF PASS slice-base: 29 passed``; the lock-only run of
                                             slice-qnan from the checkout passes, and ``--release`` from the
                                             patched copy gives ``SIGNOFF PASS slice-qnan: 29 passed``
yield synthesis             03:21 to 03:23   ``make eco-yield-engine-synth YIELD_ENGINE_THREADS=8`` by hand,
                                             the first step of phase 2's yield ECO, ahead of it; the phase
                                             finds it made
==========================  ===============  =================================================================

The yield revision's sign-off was killed for want of memory in the last session beside a slice sign-off, and the
third phase runs two top sign-offs side by side. Every sign-off run in ``make signoff`` now takes one lock
(``flock build/.signoff.lock``), so that they run one after the other. The phase's sub-makes read the pulled
``Makefile`` and ``eco.mk`` when they start, so this chain takes the lock from its third phase on.

The slice-qnan run's ``--record`` rows equal make signoff 1's, so ``runs/signoff.csv`` is unchanged by the slices:
``scripts/signoff_table.py`` gives setup in func +11.2 / +230.6 / +297.9 ps at SS / TT / FF (TNS 0), hold +22.4 /
+11.9 / +3.8 ps in both modes, utilization 45.4%, port skew 35.0 ps, clock slew at TT 47.3 ps, IR drop 0.48%, and
no DRC or router violation.

The top's routed database and the timing ECO's result are the same files as clean build 2's, which make signoff 1
and the slew sign-off used: ``6_final.def`` sha256 ``9232a659...`` after routing and ``40c3458b...`` after the ECO,
and the netlists ``7798b41e...`` and ``e77be7fd...``. The ECO's messages equal make signoff 1's: round 1 changed or
added 703 cells and routed 64,608 nets again, round 2 changed or added 75 cells on 141 nets, and round 3 swapped 53
cells for setup and 5 drivers for slew, with every routed net keeping its wires.

The slew stage's result is the same file as the signed-off top's too: its ``6_final.def`` has sha256
``09e7bcb7...`` in both clones. So make signoff 2's top equals the top that passed the slew sign-off, and its
sign-off is still to run in this chain.

The whole-design routing of the ECO's first round took 1 h 51 min here (2 h 51 min for all three rounds in make
signoff 1, beside less work), and round 2's routing, though it changes 141 nets, runs the router's full passes
again (54 minutes).

Phase 1 ended at 07:12 with both lanes passing. Phase 2 needs about 90 minutes and could not end inside the session,
so the session stopped it at its start. The next resume pulls the clone and runs ``make signoff-phase-2``, then
``make signoff-phase-3 signoff-verdicts``, all with ``SIGNOFF_FLAGS=--record``. Every phase-1 stage is keyed and is
skipped. The pictures in the clone are build outputs there and are not committed from it.
