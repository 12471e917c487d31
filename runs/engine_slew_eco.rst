Slew stage on the timing ECO's result (ECO attempt 14)
======================================================

The only check that ECO attempt 13 left open in sign-off is slew (``engine:electrical``): 18 pins over 0.32 ns at SS
and TT and 21 at FF, worst 0.366 ns at ``u_dispatch.u_gate_dispatch_lane.u_icg_clone81/SE``
(``clean_build_2.rst``). This record reads the cause on attempt 13's routed database and tries a stage of its own
after the timing ECO.

Cause
-----

Read from attempt 13's ``final.odb`` with a script of OpenROAD's Python interface (wire length per layer from the
routed wires, load positions from the pins), not committed. The nets that drive the clock-gate clones' SE and ENA
pins of the dispatch unit's lanes:

========  =====  ==============================  ============  ==============  =============================
net       loads  driver                          driver x, um  loads' x, um    wire, um
========  =====  ==============================  ============  ==============  =============================
net33888  22 SE  wire33891, BUFx24_ASAP7_75t_SL  402.8         405.0 to 531.8  M2 58, M3 54, M4 77, M5-M6 10
net33886  21 SE  wire33889, BUFx24_ASAP7_75t_SL  374.3         375.8 to 516.5  M2 79, M3 34, M4 60, M5-M6 6
========  =====  ==============================  ============  ==============  =============================

Each driver is a repeater that the timing ECO's round 1 put at the near end of the net, so the far loads hang
130 to 140 um of M2 to M4 wire away from it. The driver is the kit's largest buffer and already SLVT, which is why
round 3's sizing and threshold-voltage swap could not help. Splitting the loads at their middle halves that wire.

The flow's own reading of the same extraction (all corners, scan enable free) finds 26 nets over the timing ECO's
target of 290 ps. Besides the lanes' clock-gate nets these are 19 nets of 3 or 4 slice inputs across the spine
(up to 522 ps at ``u_slice_*/bank_address[24]``), which sign-off does not judge since the slice's abstract sets no
transition limit on its pins, and two nets of 87 and 91 loads at 307 and 309 ps that select the host-write FIFO's
entries near x 670 to 710 um. The slice inputs' slew enters the flat timing across both levels, which reads the
real wires on both sides (``make flat-timing``).

Stage
-----

``flow/engine/eco_slew.tcl`` (``make engine-eco-slew``, variant ``slew``, keyed apart from the timing ECO):

- nets over 310 ps (sign-off's 320 ps less the 6 ps by which the flow's extraction read the worst pin above
  sign-off's on attempt 13), with one driver, no port and at least 8 loads;
- on the scan enable's buffer tree, or with at least 80 ps of setup slack at the driver;
- the loads split at their middle along the longer side of their box, and the half farther from the driver moved
  to a new BUFx4_ASAP7_75t_R at that half's centre;
- only the new buffers may move (FLW-0971 stops the run otherwise; ``make engine-eco-slew-test`` shows it failing
  when a base cell is moved by one site), and only the split nets and the new ones lose their wires;
- detailed routing waits for memory as the yield ECO's does; a stop on DRT-1231 routes every net again, up to three
  times.

Its split on attempt 13's database (``make engine-eco-slew-place`` at 202e915, 2 threads, nothing written):

::

  net33886 372 ps, (scan enable): driver wire33889 at (374.3, 161.9) um, 21 loads; 11 moved to eco_slew_buffer_1 at (473.7, 158.4) um
  net33888 327 ps, (scan enable): driver wire33891 at (402.8, 88.2) um, 22 loads; 11 moved to eco_slew_buffer_2 at (494.8, 93.1) um
  net33873 337 ps, (scan enable): driver wire33876 at (392.5, 162.7) um, 22 loads; 11 moved to eco_slew_buffer_3 at (488.0, 158.5) um
  net33874 323 ps, (scan enable): driver wire33877 at (401.3, 87.1) um, 20 loads; 10 moved to eco_slew_buffer_4 at (490.0, 91.4) um
  net33727 343 ps, setup slack 340.4 ps: driver wire33730 at (405.3, 88.2) um, 20 loads; 10 moved to eco_slew_buffer_5 at (490.0, 91.4) um
  Slew ECO added 5 buffers and moved no base cell; 10 nets are routed again.

A first version with a target of 290 ps and no condition on the net also took the two FIFO-select nets (44 and 46
loads to a new buffer each, at x 677 and 709 um): that is where attempt 11's split left routing at 174 violations,
and the nets are inside sign-off's limit, so the target and the condition were set as above before any routing.

Run on make signoff 1's timing ECO
----------------------------------

``make -f flow/engine.mk engine-eco-slew ENGINE_THREADS=8`` at cbc9ffb, in a work folder of its own, on the timing
ECO's result of make signoff 1 (the same figures as attempt 13), from 07:57:

.. code-block:: text

   [INFO FLW-0970] Slew: 21 nets over 310 ps on the extracted wires.
   [INFO FLW-0973] Slew: 5 nets split, 16 nets left over (eco_slew_split.txt).
   [INFO FLW-0974] Slew ECO added 5 buffers and moved no base cell; 10 nets are routed again.
   [ERROR DRT-1231] Pin u_host_write.stage_chunk\[0\]\[1\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0982] Slew ECO routing stopped on DRT-1231 in attempt 1; the wires of all 64668 signal nets are removed and the whole design is routed again.

The incremental routing of the ten nets ran its first pass (372 violations after it, 19 min 41 s) and stopped at the
start of the next on the same scan input as the yield ECO and the timing ECO's attempts 8, 9 and 11: a flop that
none of them touched. Its routing then started again on every net from the global routes, as the timing ECO's
round 1 does. Violations after each pass of that routing: 31,697, 6,297, then 175 after the fourth and 157 after
the fifth.
The routing then stayed at 125 violations from the 47th pass to the 64th and last, and the stage ended there
(``FLW-0979``, then ``FLW-0983``: the 10 nets of the stage and 30,861 other nets' wires changed, of 64,646). The 125
are 115 metal-spacing, 2 shorts, 6 end-of-line keep-out, one end-of-line and one cut-spacing fault, nearly all on
M1 and M2 between ``VSS`` and clock trunk nets (``clk_tap_1_east_net``, ``clknet_0_fclk``, ``clknet_0_fclk_regs``)
around x 327 to 368 um. That is the class at which attempt 11's whole-design routing stuck (174 violations, ``VSS``
or ``VDD`` on M2 against ``clknet_0_*``). The timing ECO's own whole-design routing in round 1 starts from the
routed flow database and ends clean; both routings that started from the timing ECO's result stopped first on
DRT-1231 at the same pin and then stuck on the trunks.

So the split itself is placed as intended, but the stage cannot yet be used: its result breaks the router's rules.
The cause to remove first is the DRT-1231 stop at ``u_host_write.stage_chunk[0][1]/SI`` on the timing ECO's
result, since it turns every later ECO on the top (this stage and the yield revision) into a whole-design routing.

Sign-off of attempt 14 (iteration run)
--------------------------------------

``signoff run signoff/engine.toml --only electrical,slack,parasitics,routing,lvs -j 8`` in a scratch work tree at
6488aa5 whose ``build/engine/base`` held the stage's ``6_final.odb`` and ``6_final.gds`` (the lock is N/A there,
and the decks and function checks were left out). Its first checks:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 280 s
   OPEN  electrical   7 of 13 items passed, 280 s
           fail slew/func/SS: 1 pins over; worst g_column[5].u_column.tx_return[17]$_DFF_P_/SI 0.3315 ns (at most 0.32)
           fail slew/func/TT: 7 pins over; worst place31217/A 0.322 ns (at most 0.32), _45728_/A 0.3216 ns (at most 0.32)
           fail slew/func/FF: 39 pins over; worst place31217/A 0.3418 ns (at most 0.32), _45728_/A 0.3415 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 281 s
           fail hold/func/FF: -0.000479 ns (at least 0), u_host_write.g_entry[7].data[210]$_DFF_P_/QN to u_host_write.g_entry[3].data[208]$_DFF_P_/SI; 1 of 32281 endpoints miss, by 0.000479 ns in all

``PASS  lvs  7 of 7 items passed, 379 s`` and ``PASS  routing  6 of 6 items passed, 746 s`` followed, and the run
ended ``SIGNOFF FAIL engine-base (not signed off): 3 passed; failed: slack; open: electrical``. Sign-off's routing
check passed with the router's 125 spacing faults in the layout; the DRC deck, which judges them, was left out of
this run and has not been run on attempt 14.

Every pin of the split nets is now under the limit: no clock-gate clone's SE or ENA pin is listed any more. But the
whole-design routing moved 30,861 other nets' wires, and with them new misses came: the loads of the FIFO-select
nets that the stage deliberately left alone (``place31217`` and ``_45728_`` hang on ``net31216``, 307 ps before)
are now over the limit at TT and FF, one scan input is over at SS, and one hold path misses by 0.5 ps at FF. Setup
passes at every corner and mode. So the split answers the cause; what spoils the result is the whole-design routing
that the DRT-1231 stop forces, which the next attempt has to avoid.

A first look at the stop's pin
------------------------------

Read on the timing ECO's result of make signoff 1 with OpenROAD's Python interface (script not committed):
``u_host_write.stage_chunk[0][1]$_DFF_P_`` is an SDFHx1_ASAP7_75t_L at (411.534, 109.080) um, R0, whose SI pin has
an M2 shape in the cell (0.467 to 0.590 by 0.108 to 0.126 um) besides its M1 shapes and a V1. The only M1 or M2 wire
centre lines within 0.1 um of the pin belong to its own net ``_14155_``, an M2 segment at y 109.197 um from x 412.101
to 412.353 um that lands on that M2 shape. Widths, vias and the neighbours' pin shapes were not read. Why the router
finds no access point there only when it routes incrementally is still open.

The DRT-1231 cause
------------------

Read on the same database (the timing ECO's result of make signoff 1), with OpenROAD's Python interface and the
router's source (``FlexDRWorker::initNet_term_helper``, the only place that raises DRT-1231):

- ``_14155_`` reaches the SI pin on M2 in two pieces, x 412.101 to 412.110 um and 412.110 to 412.353 um at
  y 109.197 um, with no via there. x 412.110 um is a line of the global-routing cell grid (``GCELLGRID X 0 DO 1291
  STEP 570``, 723 x 0.570 um), and the pin's M2 shape spans x 412.001 to 412.124 um, across that line.
- The pin's preferred access point, as stored in the database, is on M2 at (0.495, 0.117) um in the cell, that is
  x 412.029 um: on the other side of the line.
- A detailed-routing worker maps each of its nets' wire ends inside its box to the pin whose shape holds it, and
  then keeps only that pin's access points inside its box. When there is none, it raises DRT-1231. Worker boxes are
  made of global-routing cells, and each pass shifts them. A worker of the third pass starts at x 412.110 um: it
  holds the wire end at 412.110 um on the pin's shape, but not the access point at 412.029 um.

So the stop comes from the old wire, cut at a cell line across a pin, and not from the placement of the ECO. It
explains why the timing ECO's round 1, which removes every wire, routes clean; why its round 2, on wires that the
same session had made, passed; and why removing only the wires of the stopped flop's own nets on engine route 10
moved the stop to the next flop of its row. It does not explain why, in attempt 9, the stop came back at the same
pin after the wires within 5 um of it had been removed; that run was not read again.

``flow/engine/pin_split.tcl`` now finds every signal net with a wire segment that ends on a cell line inside one
of its own pin shapes on the same layer, leaving out points with a via. On this database it takes 17 s and finds
98 nets, ``_14155_`` among them, none of them a clock net (a first version that tested any wire point against the
pins' bounding boxes found 283, 118 of them clock nets, and was not used). The slew and yield ECOs remove those
nets' wires with their own before detailed routing. A stop on DRT-1231 now removes only the wires of the nets of
the pins that it names and routes again (``pin_split_stopped_nets``, which fails on a pin name that is not in the
block: tried on a made-up log line), instead of every signal wire. The scripts that read the database for this
are not committed.

Attempt 15: the stage with the pin-access step
-----------------------------------------------

``make -f flow/engine.mk engine-eco-slew ENGINE_THREADS=8`` at 175949b, on the timing ECO's result of make signoff 1
(work folder outside the build, 11:01 to 11:57). The split is attempt 14's; ahead of routing, ``pin_split_nets``
adds 98 nets:

.. code-block:: text

   [INFO FLW-0974] Slew ECO added 5 buffers and moved no base cell; 10 nets are routed again.
   [INFO FLW-0962] Pin access: 98 nets have a wire end on a routing-cell line inside a pin shape of their own (46525 nets have a pin shape across such a line); their wires are routed again.
   [INFO DRT-0199]   Number of violations = 818.
   [INFO DRT-0199]   Number of violations = 174.
   [INFO DRT-0199]   Number of violations = 130.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:37:31, elapsed time = 00:38:53, memory = 21168.28 (MB), peak = 23699.40 (MB)
   [INFO FLW-0979] Detailed routing ended on attempt 1.
   [INFO FLW-0983] Slew ECO: 10 nets routed again by the stage, 98 for pin access ahead of routing and 0 after DRT-1231 stops, 71 other nets' wires changed by the router, of 64646.

No DRT-1231 stop, and the router's third pass, where attempt 14 had stopped, went on to a clean fourth. The 125
violations on clock trunks that attempts 11 and 14 kept did not appear: they came with the whole-design routing,
not with the database. 71 wires of other nets changed (30,861 in attempt 14). The flow's final report on its own
extraction: setup +8.5 ps at SS and +144.9 ps at FF, hold +19.3 ps at SS and +2.2 ps at FF, TNS 0, as before the
stage. The stage took 56 minutes in all.

Its first sign-off (``signoff run signoff/engine.toml -j 6`` in the scratch work tree at 175949b, with the stage's
database and GDS in its ``build/engine/base``) passed every check it reached: parasitics, corners, slack (36 of
36), macros, bench, coverage, power, LVS, IR drop, gate simulation, exceptions, clocks, constraints, SDC, routing,
mutants and RTL. Electrical passed all 13 of its items, slew and capacitance at every corner and mode, and failed
only on its 14th, the project's own pending row::

   FAIL  electrical   13 of 14 items passed, 435 s
           fail pending/*: nothing fails under the pending row engine:electrical: remove the row

The row was removed (signoff/pending), and this run was stopped in its DRC deck, since the recorded run from the
checkout repeats it in full. The slew stage joined ``make signoff`` after the timing ECO, and the yield ECO starts
from its result.

The slew sign-off
-----------------

The stage's database and GDS were copied into the build's ``build/engine/base`` and judged from the checkout at
83aa1f6 with ``signoff run signoff/engine.toml --record -j 6`` (12:53 to 14:06). Its end:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 717 s
   PASS  routing      6 of 6 items passed, 1785 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 4216 s
           note: the deck ran on 370 of the die's 1850 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``scripts/signoff_table.py`` on its report): setup (func) +8.5 / +98.3 / +143.5 ps at SS / TT / FF, TNS 0;
hold +19.3 / +9.2 / +2.2 ps in both modes; port skew 30.6 ps; clock slew at TT 48.2 ps; IR drop 1.95%; DRC 0;
die 183,848 um2 (736.1 x 249.8 um), utilization 66.6%. On the same database: the scan flush (44,038 flops in 56
chains) and four-state reset pass, the level figures pass (top SLVT 10.9%, 62,518 placed cells, channels 11.49
um), the base views pass ``views-check`` (top database sha256 8bde150e...), and flat timing on this run's
extraction fails by 1.9 ps at SS on the receive inputs (``signoff/pending``, ``flat_timing``).

On the same top, from the checkout at 57dc726 (the slew sign-off's record committed):

- ``signoff run signoff/engine.toml --release -j 6`` (14:06 to 15:21): ``PASS  record  18 of 18 items passed``
  and ``SIGNOFF PASS engine-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with the same
  figures.
- ``make signoff-engine-qnan QNAN_SIGNOFF_FLAGS=--record QNAN_SIGNOFF_THREADS=6`` (14:06 to 15:24): the top's
  database with the qnan slice's GDS merged in (``PASS reduction_slice ... merged under allreduce_engine, equal to
  the block on every layer``), lock PASS from the checkout, and from the patched copy ``SIGNOFF PASS engine-qnan:
  28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``. Setup (func) +8.5 / +99.2 / +143.5
  ps at SS / TT / FF, hold +19.3 / +9.2 / +2.2 ps in both modes, port skew 30.6 ps, clock slew 48.2 ps, IR 1.96%,
  DRC 0. Flat timing with the qnan slices passes on this top (+1.7 ps at SS), and the qnan views pass
  ``views-check``.
- ``make signoff-engine-qnan QNAN_SIGNOFF_FLAGS=--release QNAN_SIGNOFF_THREADS=12`` at a9234c5 (15:24 to 16:03):
  lock PASS from the checkout, and ``SIGNOFF PASS engine-qnan: 29 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults`` from the patched copy, its record check 18 of 18.
