Top level to GDS and its first whole sign-off run
=================================================

The top of `engine clock tree 1 <engine_clock_tree.rst>`_ through global and detailed routing and GDS at 8 threads,
with the slices of `slice sign-off 2 <slice_signoff_2.rst>`_, then ``signoff run signoff/engine.toml -j 8`` on it, and
the project's own checks. The RTL is that of commit f4ee2a4, the flow that of commit 1bbd36e. The run was meant to
let sign-off judge the whole layout, however dirty, while the clock tree stays open.

Routing
-------

.. code-block:: text

   Total                10722241       2279680           21.26%             0 /  0 /  0     (global route overflow)
   [INFO GRT-0018] Total wirelength: 1421235 um
   [INFO DRT-0199]   Number of violations = 0.                                          (after 4 iterations)

Global routing had no overflow. M2 is the busiest layer at 38%, and M7, the only layer over the slices, carries 0.3%.
Detailed routing ended clean in four iterations, about 75 minutes with other runs beside it.

Sign-off
--------

==================  ========  ==============================================================================
check               verdict   what it found
==================  ========  ==============================================================================
structure           FAIL      8 constant outputs (reserved ``ahb_hrdata`` bits) and 17 unread inputs
                              (``ahb_haddr[1:0]``, ``ahb_hsize`` and others), none of them listed
electrical          FAIL      slew on 553 pins at SS, worst 2.055 ns at ``_69681_/A2`` (limit 0.32 ns)
slack               FAIL      setup -386.6 ps at SS (735 endpoints), hold -326.0 ps at SS and 6,076 endpoints,
                              recovery -63.8 ps at ``u_east_reset_sync``
clocks              FAIL      port skew 283.6 ps at SS (limit 47.2 ps, 617 of 2,268 port registers), clock slew
                              261.9 ps at TT on 92 pins
record              ERROR     ``runs/signoff.csv`` has no row for the top, since the run was not started with
                              ``--record``
==================  ========  ==============================================================================

Passed: lock, size, placement, design, grid, crossings, macros, bench, equiv, parasitics, corners, coverage, power,
lvs, gatesim, ir, routing, exceptions, constrained, sdc, mutants, rtl, drc, levels and goals. The verdict is
``SIGNOFF FAIL engine-base (not signed off): 25 passed; failed: structure, slack, clocks, electrical, record``.

.. code-block:: text

   figures: synth_cells=46584 die_area_um2=1.7729e+05 cell_area_um2=10239 power_mw=286.94 period_ns=0.943
            setup_slack_ns=-0.38661 hold_slack_ns=-0.32601 cycles_per_flit=2.189
   ir_drop_pct 1.67 (limit 2.0), clock_latency_ns 0.636, clock_skew_ns 0.380, utilisation_pct 66.2
   PASS  drc          3 of 3 items passed, 2621 s
           note: the deck ran on 365 of the die's 1825 windows; --seed draws others
           note: 115977 markers lie in 18 rules that stock blocks break too, and are not judged

Power (287 mW, 235 mW of it in the slices' own runs) and IR drop rest on the SRAM's typical-only view and the 2.5 mW
a macro that the specification assumes, so they are estimates. The DRC deck ran on a fifth of the die's windows, as
sign-off chooses.

Own checks on the routed top
----------------------------

=====================================  =========  ==============================================================
check                                  verdict    figures
=====================================  =========  ==============================================================
reset four-state, top final netlist    PASS       all nine control outputs known from cycle 1 or 2 of the run
scan flush, top and slice netlists     PASS       all 56 chains shift, all 44,014 scan flops on them
flat timing, func SS                   FAIL       setup -386.6 ps, hold -356.4 ps, six slice boundary paths miss
flat timing, func FF                   FAIL       setup -84.1 ps, hold -294.2 ps
slice clock offset from the top's      FAIL       u_slice_3 -67.7 ps and u_slice_6 -61.8 ps at SS (bound 60 ps)
level figures                          FAIL       only slice utilization (49.2% against 45%); channels 11.53 um,
                                                  SLVT 5.1% at the top, 257,842 cells over all levels
=====================================  =========  ==============================================================

Diagnosis
---------

Setup, hold, port skew and the clock slew follow from the top's clock tree (see its record): port registers of the
west strip are clocked up to 284 ps after the mean arrival, so input hold fails there, and the gated branches clock
their gates early. The 553 slew faults at SS, up to 2 ns, are nets that lost their buffering after the tree: the
flow's repair ran before the capped hold repair and its legalization, and the repair after global routing was
skipped so as not to reach the hold buffer cap again. The recovery miss at the east strip's reset synchronizer lies
on one of those nets. The structure faults are true of the design (word accesses only, reserved register bits), and
are to be listed under ``[[allow]]`` with that reason.

Next: the plan's own clock trunk along the spine with taps at the strips and the slices, the port registers on the
trunk's taps, slew repair after the last hold repair, and the ``[[allow]]`` entries.
