make signoff 1: the whole chain on clean build 2 (commit e0c7978)
================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the clone of clean build 2 (``clean_build_2.rst``), pulled to commit
e0c7978, whose ``make signoff`` runs in phases of two lanes. That clone was made empty in the session before; its
slice and top stages were built there from RTL and are skipped here by their keys (their inputs have not changed
since), so what runs is what a clean clone would run after them. The timing ECO runs in full: its key had recorded
attempt 13's resume from round 2, and that no longer matches. The clone has no specification lock beside it, so
the lock check there says N/A; the lock is judged by runs from the working checkout.

Timeline (machine clock, 2026-12-26):

==========================  ===============  =================================================================
step                        time             result
==========================  ===============  =================================================================
slice stages and abstract   03:14            every key skipped
slice sign-off              03:14 to 03:21   ``SIGNOFF PASS slice-base: 27 passed`` (lock N/A)
phase 1, side lane          03:21 to 03:36   ``SIGNOFF PASS slice-qnan: 28 passed``; scan flush and four-state
                                             reset of the slice and the qnan slice pass
phase 1, main lane          03:21 to 06:12   top stages skipped by key; timing ECO rounds 1 to 3, GDS, report
phase 2, main lane          06:12 to 07:27   ``SIGNOFF OPEN engine-base``: 27 passed, open: electrical
phase 2, side lane          06:12 to 07:54   yield ECO; its detailed routing stopped on DRT-1231 and routed
                                             the whole design again (see below)
make signoff stopped        07:42            the phase-2 shell was ended, the yield ECO left running
==========================  ===============  =================================================================

At 07:42, with the yield ECO routing the whole top again, the rest of the chain could not end inside the session:
phase 3 (two top sign-offs of over an hour each beside each other) and phase 4 (three revisions' views, flat timing
and the checks) would have needed until about 11:00. The engine-qnan sign-off and the base revision's views had been
started by hand a few minutes before, as the same commands that phases 3 and 4 run; the phase-2 shell was then
ended, which stopped ``make signoff`` and left the yield ECO's own make running:

==========================  ===============  =================================================================
step (make target or run)   time             result
==========================  ===============  =================================================================
engine-qnan sign-off        07:38 to 08:55   ``make eco-qnan-engine``, then ``signoff run signoff/engine.toml
                                             -D variant=qnan -D slice=qnan -j 6 --record`` from the patched
                                             copy, out ``build/signoff/engine-qnan-s11``: ``SIGNOFF OPEN
                                             engine-qnan``, 27 passed, open: electrical; the lock-only run
                                             from the working checkout (f5286b4): PASS
views of base               07:40 to 08:08   ``make -f views.mk views-revision VIEWS_REVISION=base``:
                                             ``PASS views of base``
yield ECO                   07:54            killed by the kernel for want of memory, in the second pass of
                                             its whole-design routing
slew stage (attempt 14)     07:57 to         ``make -f flow/engine.mk engine-eco-slew`` at cbc9ffb on this
                                             run's timing ECO, in a work folder of its own
                                             (``engine_slew_eco.rst``)
top scan flush and reset    08:18 to 08:55   ``make -k scan-flush-engine reset-four-state-engine``: both PASS
                                             (44,038 scan flops on chains)
views of qnan               08:57 to 09:16   ``views-revision VIEWS_REVISION=qnan``: ``PASS views of qnan``
flat timing                 09:16 to 09:30   ``make flat-timing LEVELS_THREADS=2``: FAIL, setup -1.8 ps at SS
level figures               09:30            ``make level-figures``: PASS
flat timing, qnan slices    09:30 to 09:39   ``make flat-timing-qnan LEVELS_THREADS=2``: PASS
==========================  ===============  =================================================================

The yield ECO's router (23.0 GB) was killed by the kernel's out-of-memory handler at 07:54 (``Out of memory: Killed
process 855 (openroad.bin)``). Beside it ran the engine-qnan sign-off, whose main process reached 15.5 GB (the
engine-base run's had stayed near 8 GB), with its routing tiles, and the views' extraction of the top; free memory
had fallen to 1.2 GB a minute before. Starting the engine-qnan sign-off and the views beside a router of the top was
a scheduling fault: the yield ECO had run beside one sign-off only, with 5.7 GB to spare at its lowest. The lane
script that was to sign off the yield revision then found no ``build/engine/yield/final.odb`` and started the yield
ECO again at the default of 4 threads; that run was stopped at once, since the ECO's routing repeats only at its
pinned 8 threads.

Timing ECO
----------

Rounds 1 and 2 gave the same messages as clean build 2's first run, and round 3 the same as attempt 13:

.. code-block:: text

   [INFO FLW-0990] ECO round 1 changed or added 703 cells; their 64608 nets are routed again.
   [INFO FLW-0990] ECO round 2 changed or added 75 cells; their 141 nets are routed again.
   [INFO FLW-0984] Threshold voltage pass 1: 34 endpoints within 8 ps, 52 cells swapped, worst setup 6.8 ps (func).
   [INFO FLW-0984] Threshold voltage pass 2: 1 endpoints within 8 ps, 1 cells swapped, worst setup 8.4 ps (func).
   [INFO FLW-0996] Threshold voltage: 53 cells swapped in all, no family changed.
   [INFO FLW-0998] Slew by threshold voltage: 30 nets over 290 ps at SS, 5 drivers swapped to SLVT, 26 nets left over (eco_slew_vt.txt).
   [INFO FLW-0982] Threshold voltage round: all 64646 routed nets keep their wires.

It took 2 h 51 min at 8 threads, beside the qnan slice's sign-off for the first 15 minutes.

Sign-off of engine-base
-----------------------

``signoff run signoff/engine.toml -j 6 --record``, 75 minutes beside the yield ECO's router:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 518 s
           fail slew/func/SS: 18 pins over; worst u_dispatch.u_gate_dispatch_lane.u_icg_clone81/SE 0.3661 ns (at most 0.32) [open: ...]
           fail slew/func/FF: 21 pins over; worst u_dispatch.u_gate_dispatch_lane.u_icg_clone81/SE 0.3719 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 815 s
   PASS  routing      6 of 6 items passed, 1866 s
   PASS  ir           2 of 2 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 4533 s
   SIGNOFF OPEN engine-base (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

This is the first engine-base run with every check ended since engine route 9's ECO. Its figures
(``scripts/signoff_table.py``):

=================  =============================
figure             engine-base
=================  =============================
verdict            OPEN (electrical)
utilization        66.6%
die                183,848 um2 (736.1 x 249.8 um)
setup func SS      +8.4 ps, TNS 0
setup func TT      +98.5 ps, TNS 0
setup func FF      +143.7 ps, TNS 0
setup shift        +836.2 / +1,111.6 / +1,274.2 ps at SS / TT / FF
hold func          +19.2 / +9.2 / +2.2 ps at SS / TT / FF
hold shift         +19.2 / +9.2 / +2.2 ps at SS / TT / FF
port skew (worst)  30.5 ps
clock slew at TT   48.2 ps
IR drop            1.95%
DRC violations     0
router violations  0
=================  =============================

The flow's own final report of the ECO lists the same class of pins, 21 of them from 322 to 372 ps: the SE pins of
the dispatch lane's clock-gate clones, and the SE and ENA pins of the pick lane's. Their cause and a stage for them
are in ``engine_slew_eco.rst``.

Memory
------

The top's router took 21 to 24 GB, and one engine-base sign-off 8 GB in its main process plus 7 to 8 GB for each
routing tile. With the yield ECO's router and the engine-base sign-off together, free memory fell to 5.7 GB at
06:39 (``free -m``, logged every 30 s); nothing was killed.

Yield ECO
---------

Its placement repeated clean build 2's (216 cells added, 28 removed, 0 of 73,546 base cells moved, 436 nets to
route). Its detailed routing started at 06:39 with 33,145 MB free, and stopped in the first search-and-repair pass on

.. code-block:: text

   [ERROR DRT-1231] Pin u_host_write.stage_chunk\[0\]\[1\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0987] ECO routing stopped on DRT-1231 in attempt 1; the wires of all 64851 signal nets are removed and the whole design is routed again.

the same scan input of a flop that the ECO never touched as in the timing ECO's attempts 8, 9 and 11. The script
then routes the whole design from the global routes, which takes over an hour on the top.

Sign-off of engine-qnan
-----------------------

The same checks as engine-base pass, with the qnan slices' views and GDS, the patched RTL and bench:

.. code-block:: text

   SIGNOFF OPEN engine-qnan (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +8.4 / +99.1 / +143.8 ps (func, SS / TT / FF), hold +19.2 / +9.2 / +2.2 ps in both modes, port skew 30.5 ps,
clock slew 48.2 ps, IR drop 1.96%, DRC 0. Its slew items are the base top's 18 and 21 pins. Its main process took
15.5 GB at its peak, twice the engine-base run's.

Views of the base revision
--------------------------

``PASS views of base``: GDS, netlist, SPEF per corner, SDC per mode, LEF and a Liberty view per corner for the
slice and the top, each corner's timing model in an openroad session of its own (``sessions.txt``: 22 to 97 s and
0.7 to 3.1 GB a session). Mean Liberty delays: slice 497.0 / 354.4 / 273.9 ps and top 677.6 / 511.1 / 415.4 ps
(slow / typical / fast), in the order the check requires.

Release runs of the slices
--------------------------

The slices' builds are those of make signoff 1 (their keys skipped every stage), so their ``--release`` runs were
made beside the timing ECO, once the qnan slice's sign-off had ended:

- ``signoff run signoff/slice.toml --release -j 6 --out build/signoff/slice-base-release`` from the working checkout
  at 202e915 (the lock beside it): ``SIGNOFF PASS slice-base: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults``.
- ``signoff run signoff/slice.toml -D variant=qnan --release -j 6`` from the patched copy (e0c7978):
  ``SIGNOFF PASS slice-qnan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``; its lock-only run
  from the working checkout: PASS.

Flat timing
-----------

Both netlists and sign-off's extraction of each level, every slice instance, both modes, SS and FF
(``scripts/flat_timing.py``, 415 s). The check fails on one class:

.. code-block:: text

   func slow
     worst setup -1.8 ps trn_rx_tdata[236] (top) to u_transport_ports.rx_data[236]$_DFF_P_/D (top)
     worst setup -1.7 ps trn_rx_tdata[254] (top) to u_transport_ports.rx_data[254]$_DFF_P_/D (top)
     worst setup -1.5 ps trn_rx_tdata[104] (top) to u_transport_ports.rx_data[104]$_DFF_P_/D (top)
     worst setup across a slice 26.0 ps (u_slice_4 in) g_column[4].u_column.dma_word[22]$_DFF_P_/QN to u_slice_4/dma_word_q[22]$_DFF_P_/D
     worst hold across a slice 54.9 ps (u_slice_1 out) u_slice_1/hw_word[6]$_DFF_P_/QN to g_column[1].u_column.hw_return[6]$_DFF_P_/D
     FAIL setup slack -1.8 ps, total -21.3 ps
   func fast
     worst hold 2.2 ps u_dispatch.dispatch_lane[359]$_DFF_P_/QN (top) to u_transport_ports.rx_data[397]$_DFF_P_/SI (top)

The five worst paths in the report (``func_slow_setup.rpt`` lists five a group) are all receive inputs, top paths
from a port to its register that sign-off passes; the TNS of -21.3 ps spreads over more endpoints than that, and
whether the lane-index paths that missed by 13.8 ps on attempt 10 are among them was not read. With the qnan slices
(``make flat-timing-qnan``) the same three paths read +0.8, +0.9 and +1.0 ps and the check passes; the slices'
clock offsets, which the check reads from the slices' registers, moved by up to 0.5 ps. All 2,708 drivers
without parasitics in the flat session have no load.

Why a port path moves with the slices, read in a later session on the same inputs (one flat session at SS, func, of
``flat_timing.tcl`` with added reports; not committed): the SDC sets each port budget from the register nearest the
mean clock arrival (``at_mean_arrival``). Flat timing sees every slice's registers as well as the top's, and takes
``u_slice_4/u_adder_3.u_wide.large_1[10]`` as the reference, whose clock arrives at 541.63 ps at SS. The top's
sign-off, where each slice is an abstract, takes ``u_host_buffer.g_entry[0].data[162]`` (its SDC in
``crossings/func/read.sdc``); in the same flat session that register's clock arrives at 532.33 ps. Each input's
budget therefore ends 9.3 ps later in flat timing than in the top's sign-off; the receive inputs, which sign-off
passes (by about +7.5 ps if the clocks arrive there as in flat timing, which was not read), read -1.8 ps. The mean clock arrival at the top's 14,349 registers alone is 529.7 ps in
that session. With the qnan slices the reference register's clock moves, and so do these paths.

Level figures
-------------

``PASS level figures``: slice utilization 45.2% (13,266.7 um2 of core), slice SLVT 11.0% (2,259 of 20,487), top
SLVT 10.9% (6,816 of 62,513), channels and strips 11.49 um at most against 12, all levels 226,409 cells against the
estimate of 224,000.
