make signoff 3: the whole chain on the repaired RTL
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in the checkout, whose ``build/`` is a link to an empty folder outside it
(the machine is new and held no earlier build), started at 38bfd0b. This is a new run of the base top after the
repair of the kept grants and of ``COUNT_DONE``: every stage from synthesis on runs on the repaired RTL (``runs/top_rtl_repair.rst``), and the qnan and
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

Resumed, 2026-12-27 evening
---------------------------

``make engine-build`` was started at 19:43 at dc79916 with the same build folder. Every top stage through
``finish`` was skipped by its key, and the timing ECO started. While it ran, the global-route report's hold miss
(-8.3 ps at FF, the one the input-hold pass had not seen) was read on the keyed ``5_1_grt.odb``
(``openroad`` by ORFS's ``make run``, 3 threads, beside the ECO):

- With the SDC that the stage wrote, or with ``flow/engine/engine.sdc`` read after the wire estimates, hold at FF is
  +5.1 ps and no input misses: the stage's 0 misses were right.
- ``flow/engine/report.tcl`` read the SDC before it estimated wires. The port budgets count from the register that
  ``at_mean_arrival`` finds nearest the mean clock arrival at the time the SDC is read; without wires that was a
  register whose arrival with wires is about 15 ps before the mean (325.9 ps at FF where the stage's reference has
  339.4 ps), so every input looked 13 ps earlier.

The ECO stages read the SDC in the same order: the extraction came after it. On the routed top before the ECO,
with the same files, the two orders give (worst slack from the input or to the output ports, ps):

=========================  ====================  ====================
ports, corner              SDC, then extraction  extraction, then SDC
=========================  ====================  ====================
dma inputs, hold FF        -5.6                  +14.0
dma inputs, setup SS       +24.8                 -5.1
transport inputs, hold FF  -15.9                 +3.7
transport inputs, setup SS +38.7                 +8.7
scan inputs, hold FF       -36.4                 -16.8
scan inputs, hold SS       -44.3                 -20.0
transport outputs, setup   +14.2                 +44.1
=========================  ====================  ====================

With the SDC read first the reference register is ``u_dispatch.dispatch_lane[236]``; with the extraction loaded
it is ``u_host_buffer.g_entry[1].data[234]``, about 20 ps later at SS. So the ECO saw input hold 20 ps worse and
input setup 30 ps better than the extraction gives: it would have added input delay that was not needed and left
a real setup miss on a DMA input unseen. The ECO was stopped at 20:26 in round 1's detailed routing. Commit
86b6d39 reads the extraction (or, in the yield ECO, the wire estimates) before the SDC in the timing ECO, the slew
stage, the yield ECO, its swap stage and the report. The slices' stages already read the extraction first
(``flow/slice/abstract.tcl``) or take their reference from the SDC that the flow wrote (``flow/slice/eco_qnan.tcl``),
and ``scripts/flat_timing.tcl`` reads every extraction before its budgets.

The report, corrected, on the same databases (``report_grt_s16`` and ``report_final_s16`` in the build's log
folder): at global routing setup -2.7 ps at SS (TNS -9.5), hold +5.1 ps at FF and +21.2 ps at SS; routed before the
ECO, setup -72.8 ps (TNS -2,131.3), hold -16.8 ps at FF and -20.0 ps at SS, all on scan inputs to the first flop of
their chain. The table above, from the earlier report, stands for comparison with engine route 10, whose figures
came from the same report.

``make engine-build`` was started again at 20:28 at 86b6d39; the stages through ``finish`` were skipped by key and
the ECO ran from its start.

The timing ECO, from 20:28 (8 threads):

=====================================  ==================================================================
round                                  result
=====================================  ==================================================================
1, on the routed top's extraction      40 scan-enable cluster buffers, no port register delayed, 471 slew
                                       buffers and 104 drivers sized, setup sizing, 34 input-hold cells
                                       for 20 misses (1,120 misses and 2,029 cells in the run stopped at
                                       20:26, with the SDC read first); 714 cells changed, all 64,910
                                       nets routed again, 0 violations at 21:35
round 1's extraction (func, own read)  setup -66.4 ps at SS (TNS -1,639.9), hold -0.8 ps at FF
2                                      84 slew buffers, 8 cells sized for setup (-66.4 to +2.7 ps on
                                       round 1's wires), 5 hold buffers; 118 cells, 227 nets routed,
                                       0 violations at 23:00
3, threshold voltage on round 2's      42 cells swapped in two passes, worst setup -19.1 ps left as it
extraction                             was; 3 slew drivers to SLVT
=====================================  ==================================================================

The ECO's final report (``report_eco``): setup -19.1 ps at SS (TNS -350.5), hold +1.7 ps at FF and +19.3 ps at
SS, 62,807 cells, 3,293 hold cells, SLVT 10.1%. Engine route 10's ECO had reached +8.4 ps at this point. Every
one of the 34 misses is a clock-gating check on the ENA pin of a cloned entry gate of the host buffer
(``u_host_buffer.g_entry[*].u_gate.u_icg_clone*``, ICGx5 RVT), launched by ``u_message.message[0]``, whose
clock arrives about 175 ps after the gates' (574.9 against 400.5 ps at SS), through a compare and a chain of
wire buffers that were SLVT already. Round 3 tries only combinational cells, so it could not reach them. This is
the class that the clock tree stage had at -169.9 ps.

A trial on the ECO's result (scratch variant, nothing kept; ``openroad`` at 3 threads beside the slew stage)
swapped the 34 gates to SLVT: setup 0.0 ps, hold -2.1 ps at FF from entry registers that the faster gates clock
into the DMA words; with LVT gates and the launching register in SLVT: setup +8.4 ps, hold -0.4 ps. That became a
stage of its own after the slew stage, ``flow/engine/eco_gate_vt.tcl`` (9ea5857), which swaps launching
registers and capturing gates within 5 ps of setup to their faster twins in place, and answers a hold miss that a
faster gate causes with the launching register's slower twin. On the ECO's result it gave setup +5.9 ps in func
and hold +1.4 ps with ``scan_en`` free (15 gates RVT to LVT, ``u_message.message[0]`` LVT to SLVT,
``u_host_buffer.g_entry[3].data[504]`` LVT to RVT). ``make engine-eco-gate-vt-test`` ran on the same database and
saw the stage's checks fail on an injected move (FLW-0951), change of family (FLW-0952) and removed wire
(FLW-0953).

While the ECO ran, the flow-mode figure in its log (``worst slack max -900.3``) was read: it is ``scan_en`` to
the SE pins of the two ``fclk`` clock gates in the control block, under the ``clk``-to-``fclk`` bound of 943 ps,
which counts the input budget (377 ps) and the reference register's latency. The flow times ``scan_en`` as an
input only so that shift paths get hold repair; func and shift hold it constant, so sign-off has no such path.
It is in both ECO logs of this session (-870.4 ps in the stopped run), and the rounds' setup repair works with ``scan_en`` at 0, so it steers nothing.

The slew stage, 23:12 to 00:17 (8 threads): 47 nets over 310 ps on the extracted wires, 5 split, 10 nets routed
by the stage and 104 for pin access, 114 other nets' wires changed by the router, no violation left. Its report:
setup -19.4 ps at SS (TNS -353.9), hold +1.6 ps at FF.

The gate threshold-voltage stage (9ea5857), 00:18 to 00:31: 46 endpoints within 5 ps, 16 cells swapped, setup
-19.4 to +5.7 ps in func; one hold miss (-0.9 ps, from an entry register that a faster gate clocks into a DMA
word) answered by that register's slower twin, hold +1.0 ps with ``scan_en`` free. Its report: setup +5.7 ps
at SS (TNS 0), hold +1.0 ps at FF and +19.1 ps at SS, 62,812 cells, 3,293 hold cells, SLVT 10.1%. The routed
picture was made from it.

Phase 2 (``make signoff-phase-2 SIGNOFF_FLAGS=--record``) started at 00:32:

- The yield ECO stopped at once: ``[ERROR FLW-0974] u_credits.live[1][17]/CLK is not in the revision's
  netlist``. The repaired RTL's synthesis names the six 9-bit ``live`` counters as three 18-bit rows
  (``u_credits.live[0..2][0..17]``), and the yield revision's synthesis keeps six 9-bit rows
  (``u_credits.live[0..5][0..8]``): Yosys shaped the same array differently for the two read patterns. The
  registers are the same; only their names differ, and the ECO matches registers by name, so it stops, as it
  should. The ECO needs a name map for such arrays (row and bit to word and bit), or synthesis settings that keep
  the words as declared; neither is written yet.
- engine-base's sign-off on the gate stage's result (6 threads, ``--record``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 4 pins over; worst place31475/A 0.3208 ns (at most 0.32), _66031_/A1 0.3202 ns (at most 0.32)
           fail slew/shift/FF: 4 pins over; worst place31475/A 0.3208 ns (at most 0.32), _66031_/A1 0.3202 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.586 ps (at most 60), u_control.u_counters.g_counter[5].count[6]$_SDFFE_PN0P_/CLK; 12 of 14609 pins over
           fail slew/shift/TT: 60.586 ps (at most 60), u_control.u_counters.g_counter[5].count[6]$_SDFFE_PN0P_/CLK; 12 of 14609 pins over

  Setup and hold pass at every corner and mode, and every other check passes. The verdict, at 01:56 (84 minutes):

  .. code-block:: text

     SIGNOFF FAIL engine-base (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

  Its figures (``--record``): setup slack +5.682 ps, hold slack +0.962 ps, cell area 10,344.6 um2, wire length
  1,431,200 um, power 290.3 mW, 47,160 synthesized cells, 67,046 timed and 4,208 excepted endpoints. The run
  wrote them into ``runs/signoff.csv``; they were not committed there, since that file holds the figures of
  signed-off configurations, and this run failed.

The two slew failures, read on the stage's result (``openroad``, 3 threads): the four data pins are loads of one
net (``net31474``, 77 loads: 32 NAND2x1 and 32 OA211x2 in RVT, a BUFx12f and buffers) driven by a BUFx24 SLVT,
the largest driver there is; it reads 289 ps at SS and 320.8 ps at FF, where the Liberty's limit is 320 ps. The
slew stage judges slew at SS only (310 ps), so it never split this net. The twelve clock pins are the sixteen
registers behind the clock gate of event counter 5 (ICGx5 RVT): 82.7 ps at SS, 60.6 ps at TT at sign-off. The
flow loads no TT corner.

The gate stage now also swaps slew drivers (8e36092): a register clock net over 78 ps at SS or a net over a
Liberty limit at SS or FF has its driver, or its driver's driver, take a faster twin, and loads of a data net
still over 317 ps take their slower, lighter twins where their outputs keep the setup margin. A trial on the slew
stage's result: counter 5's gate to SLVT, three loads slower, setup +5.7 ps and hold +1.0 ps unchanged, and two
pins of ``net31474`` still over at FF (-0.65 and -0.00 ps). That net needs a split, which is a routing change:
the slew stage is to read slew at every corner against each corner's limit.

The slew stage and the gate stage again, after that verdict (ceab0dc, 8 threads, the stages' key commands run
directly so that the copy into ``build/engine/base`` waited for the sign-off to end):

- The slew stage (01:18 to 02:35) split six nets; ``net31474`` by a clone of its BUFx24 driver fed from the
  driver's input (``eco_slew_clone_3``, 38 of its 76 loads): 13 nets routed by the stage, 104 for pin access, 109
  other nets' wires changed by the router, no violation left. Its report: setup -19.4 ps at SS, hold +1.6 ps at
  FF, as before the clone.
- The gate stage (8e36092's slew swaps, to 02:50): the same 16 setup swaps and hold answer (setup +5.7 ps, hold
  +1.0 ps), event counter 5's clock gate to a faster twin, and no pin over a Liberty limit at SS or FF. Its
  report: setup +5.7 ps at SS (TNS 0), hold +1.0 ps at FF and +19.1 ps at SS, 62,813 cells.
- ``signoff run signoff/engine.toml --only electrical,clocks,slack -j 12 --out build/signoff/engine-base-slew-check``
  on that result, from 02:51 (a check run, no sign-off):

  .. code-block:: text

     PASS  electrical   13 of 13 items passed, 244 s
     PASS  slack        36 of 36 items passed, 245 s
     PASS  clocks       16 of 16 items passed, 1339 s
     figures: period_ns=0.943 setup_slack_ns=0.005682 hold_slack_ns=0.000962
     SIGNOFF PARTIAL engine-base (not signed off): 3 passed; not run: lock, design, bench, coverage, ...

  The three checks that failed or decide timing pass. A full sign-off of engine-base on this result is the next
  step; it is not signed off until then.

Session of 2026-12-28
---------------------

The build folder of the last session was still in ``/var/cache/allreduce/build``, so the chain went on from its
keyed stages.

engine-base's full sign-off on the result of ceab0dc's slew stage and 8e36092's gate stage
(``make signoff-engine-run SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12``, 04:13 to 05:16 at da41c58, beside the
yield ECO's first steps and the scan flush):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 504 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  lvs          7 of 7 items passed, 933 s
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  clocks       16 of 16 items passed, 1916 s
   PASS  drc          3 of 3 items passed, 3137 s
   SIGNOFF PASS engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

**engine-base is signed off on the repaired RTL.** Its figures (``--record``, committed to ``runs/signoff.csv``):
setup slack +5.682 ps at SS (``u_message.message[0]`` to a host-buffer entry gate's clone), hold slack +0.962 ps,
cell area 10,345 um2, wire length 1,431,240 um, power 290.3 mW on the workload at TT, 47,160 synthesized cells,
67,046 timed and 4,208 excepted endpoints, 4,483 cycles for 2,048 flits (2.19 a flit). From its report: clock
slew 51.9 ps at TT (limit 60), port registers up to 40.0 ps from the mean arrival at SS (sign-off's limit
47.15 ps; the plan's 25 ps is not met), static drop 1.96% on VDD and 1.74% on VSS (limit 2%), worst data slew
308.8 ps at FF (limit 320), 0 router violations, DRC and LVS pass.

The yield ECO's name map (ba8ea9e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's synthesis netlist and the revision's were read for the cones of the ``available`` flags, each of which
reads one ``live`` counter, by a short Python reader of the two netlists that is not kept in the repository. The base's
``available[1]`` reads ``live[0][9..17]``, ``available[2]`` reads ``live[1][0..8]`` and ``available[3]`` (word 5)
reads ``live[2][9..17]``; the revision's read ``live[1]``, ``live[2]`` and ``live[5]``. Yosys has joined words 2r and
2r+1 into row r, so each bit keeps its place in the array's flat order.

``flow/engine/eco_yield.tcl`` now gives the revision's registers the base's shape in that order wherever an array
of registers is in both netlists with the same bits in another shape (FLW-0902). The ECO's result does not rest on
the map, since its last check proves the edited database equal to the revision at every endpoint under those
names; a wrong map would cost changed cones. The map is checked by proof anyway (FLW-0903): each revision word
must prove equal to its base twin in every bit, or differ in every bit, and one word at least must prove equal.
A first form of the check, which wanted every mapped register to prove equal, failed on the right map: the yield
rule changes the pick's ``consume`` signals, and the three counters that they decrement (words 0, 1 and 5)
change next state in every bit.

``make eco-yield-engine YIELD_ENGINE_THREADS=4`` at ba8ea9e's script, from 04:34, beside the sign-off:

.. code-block:: text

   [INFO FLW-0902] register array u_credits.live: the revision's 6x9 names mapped to the base's 3x18 in flat order
   [INFO FLW-0946] Formal 01_endpoints: 32451 pairs, 181 differ (16929 inputs).
   [INFO FLW-0903] mapped register words: 3 prove equal to their base twins, 3 change in every bit with the revision's logic, none split
   [INFO FLW-0976] 181 endpoints change function (111 of them under the random patterns), new registers: u_credits.low[0]$_SDFF_PN1_, ...
   [INFO FLW-0935] Check 1: 17684 endpoints compared, 0 differ.
   [INFO FLW-0984] 637 cells added, 439 removed.
   [INFO FLW-0985] ECO added 745 cells, removed 439, moved 178 of 73869 placed base cells (limit 1477); 1620 nets are routed again.

181 changed endpoints, as on the top before the repair. The same ECO with ``ENGINE_YIELD_MAP_FAULT=1`` (the map
in column order; the ECO's command run directly in a work folder outside the build) stopped as it should:

.. code-block:: text

   [INFO FLW-0902] register array u_credits.live: the revision's 6x9 names mapped to the base's 3x18 in flat order (fault: column order)
   [INFO FLW-0946] Formal 03_endpoints: 32449 pairs, 207 differ (16929 inputs).
   [ERROR FLW-0903] the map of register arrays is wrong: 0 words split between equal and changed bits, 0 words equal:

(All six words changed under that map, so it failed on the rule that one word at least proves equal.)

The top's checks on engine-base (4327daa)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on ``build/engine/base`` (the gate stage's result) beside the yield ECO, one after the other:

- ``make scan-flush-engine``: ``PASS coverage: all 44063 scan flops on chains`` and each of the 56 chains passes
  (921 flops a chain where full, inverting, 985 bits matched). 18 flops have no scan input, the synchronizers'.
- ``make reset-four-state-engine``: every output known 20 cycles after release (PASS).
- ``make level-figures``: ``PASS level figures``: slice utilization 45.2%, widest channel 11.49 um (limit 12),
  SLVT 11.0% in the slice and 10.1% at the top (limit 25%), 62,836 placed top cells, 226,732 in all levels.
- ``make flat-timing`` (4 jobs, 05:40 to 05:59): ``FAIL flat timing: 4 problems``.

.. code-block:: text

   func slow: setup +2.8 ps (trn_rx_tdata[357] to its input register), hold +19.1 ps; across the slices setup +6.2 ps
   func fast: worst hold -3.8 ps u_slice_6/tx_word[4]$_DFF_P_/QN (u_slice_6) to g_column[6].u_column.tx_return[4]$_DFF_P_/D (top)
   FAIL hold across u_slice_6 (out) -3.8 ps from u_slice_6/tx_word[4]$_DFF_P_/QN to g_column[6].u_column.tx_return[4]$_DFF_P_/D
   shift slow and fast: as func (setup +838.7 and +1280.0 ps; hold +19.1 and -3.8 ps)

Setup passes now; the earlier receive-input miss (-1.9 ps on the previous top) is gone. The hold miss is one path
from a slice output. Timed at the top through the slice's fast view (an ``openroad`` session on sign-off's layout
and FF extraction, not kept), the same path reads +8.55 ps: the view's arc from ``u_slice_6/clk`` to ``tx_word[4]``
is 208.3 ps, where the slice's cells give 197.1 ps in the flat session. The view's single table holds the slice's
late path with the slice SDC's late derate (1.05), and the top applies its early derate (0.95) to it; the flat
session applies 0.95 to the slice's own cells. The view is thus about 5% of the arc late for hold. The slice's
extraction is not the cause: the slice flow's SPEF and sign-off's are the same file in content (24.12 pF in 20,635
nets). The next slice output reads +24.4 ps in the view, so one path alone is short.

The slice-output hold stage (8322992)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/engine/eco_slice_hold.tcl`` gives every path from a slice output 15 ps of hold at FF in the view (the view's
10 ps and 5 ps to spare) by delay at the capturing register's D pin, while setup at SS keeps its room; only new
cells move (FLW-0905) and only their nets are routed again. It runs on the gate stage's result as the
``slice_hold`` variant, whose result becomes ``build/engine/base``; the yield ECO still starts from the gate stage's
result and runs the stage on its own result. The routing part is the slew stage's.

- A place-only trial (``ENGINE_SLICE_HOLD_STOP=place``): 1 endpoint under 15 ps, one BUFx2 SLVT at its D pin, hold
  +8.55 to +16.19 ps at FF, setup +691.3 to +679.3 ps at SS, no base cell moved, 2 nets to route.
- ``make engine-eco-slice-hold-test``: ``FLW-0905 fails the stage when a base cell moves``.

The slice's views are left as they are: writing them without the derates would change every stage of the top,
which reads them from synthesis on. The integration notes now state that every Liberty view carries the late
derate.

The yield ECO on the gate stage's result (ba8ea9e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-yield-engine YIELD_ENGINE_THREADS=4`` (04:34 to 07:07): after the name map and the proof (above),
29 patch points and 65 endpoints fixed at the endpoint; 637 cells added and 439 removed; 178 of 73,869 placed base
cells moved (limit 1,477). Detailed routing waited for memory while engine-base's sign-off ran, and routed from
05:25 to 06:37 at 4 threads: violations 4,011, 572, 483, 34, 8, 8, 0, no DRT-1231 stop. The ECO's final report:
setup -27.9 ps at SS (TNS -344.5 ps), hold +0.4 ps at FF and +19.1 ps at SS, 63,120 cells.

The swap stage (``eco_yield_vt.tcl``): four passes to -13.9 ps, with 47 endpoints still within 10 ps, then the
pick-loop pass (2 loop paths over 754 ps, 10 swaps); 65 swaps in all. Its report: setup -13.9 ps at SS (TNS
-83.8 ps), hold +0.4 ps at FF. Timed at SS with the flow's extraction (an ``openroad`` session, not kept), the
worst endpoints are the yield rule's credit counters and the host buffer's entry gates:

.. code-block:: text

   u_credits.live[2][11]$_DFFE_PP_/D                          -13.9 (VIOLATED)
   u_credits.live[2][15]$_DFFE_PP_/D                          -13.7 (VIOLATED)
   u_credits.live[2][10]$_DFFE_PP_/D                          -10.7 (VIOLATED)
   u_credits.live[2][16]$_DFFE_PP_/D                           -8.9 (VIOLATED)
   u_credits.low[3]$_SDFF_PN1_/D                               -6.9 (VIOLATED)
   u_host_buffer.g_entry[0].u_gate.u_icg_clone107/ENA          -4.3 (VIOLATED)

The worst runs from ``u_transport_ports.grant_message[2]`` through the grant's message compare
(``place30586``, a BUFx3 with 11 loads, 131 ps) and 17 more cells, all of them SLVT already, to word 5 of the
``live`` counter (``live[2][9..17]``), which the yield rule decrements by the leaf parent's consume signal. The
swap stage has nothing left to swap on it. The ECO's repair holds the base's cells apart from those on its own
nets (178 resized), and the base nets of this path now carry the new flags' loads. The host-buffer gates are the base's own worst endpoints (+5.7 ps in the base), slowed by the
same loads. This yield top is therefore not signed off; the ECO needs its repair to size the base cells on the
changed cones within the move limit, or the gate stage's swaps of launching registers, before the slice-output
hold stage and sign-off. Neither ran in this session.

The slice-output hold stage on the base (8322992)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make engine-eco-slice-hold ENGINE_THREADS=8`` (06:22 to 08:00; its routing waited for the yield ECO's processes
until 06:54): one endpoint under 15 ps, one BUFx2 SLVT, and no base cell moved. Detailed routing of the 2 nets and
68 nets for pin access: violations 399, then 0 after the passes, no DRT-1231 stop; 66 other nets' wires changed by
the router, of 64,988. Its report: setup +6.1 ps at SS (TNS 0), hold +0.9 ps at FF and +19.1 ps at SS, 62,814
cells, SLVT 10.1%. Its result is now ``build/engine/base``. The routed picture was made again from it.

The pick loop, by ``eco-yield-figures``' script (the revision's run pointed at the swap stage's result, since the
yield's slice-output hold stage has not run): the base's gate-stage result 780.1 ps at SS (``available[0]`` to
``window_picked[1]``, slack +69.6 ps), over the plan's 754 ps; it was 726.1 ps on the top before the repair. The
yield revision's swap stage result 741.0 ps, with its new flags' loop at 714.0 ps.

engine-base on the slice-output hold stage's result (8322992)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-engine-run SIGNOFF_FLAGS=--record SIGNOFF_THREADS=11`` (08:01 to 08:50 at 18387fb, beside flat
timing and the figures' script):

.. code-block:: text

   SIGNOFF PASS engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

**engine-base is signed off on the final base top of make signoff 3.** Its ``--record`` rows replace those of
4327daa in ``runs/signoff.csv``: setup slack +6.083 ps at SS (the same host-buffer gate), hold slack +0.947 ps
at FF, cell area 10,345.1 um2, wire length 1,431,230 um, power 290.3 mW; cells, endpoints and the bench figures
as before. From its report: hold +8.5 ps at TT and +19.1 ps at SS, clock slew 51.9 ps at TT, port registers up to
39.7 ps from the mean arrival at SS, static drop 1.96% (VDD) and 1.74% (VSS), worst data slew 308.8 ps at FF.

``make flat-timing`` on this top (08:03 to 08:14): ``PASS flat timing``. Setup +0.7 ps at SS in func
(``trn_rx_tdata[357]`` to its input register; across the slices +4.4 ps), hold +0.9 ps at FF (across the slices
+6.0 ps on ``u_slice_6/tx_word[4]``, -3.8 ps before the stage), both modes.

``make flat-timing-qnan`` (the same top with the qnan slices, 08:16 to 08:32): ``FAIL flat timing: 1 problems``,
setup -1.6 ps at SS (TNS -2.1 ps) on ``trn_rx_tdata[357]`` and -0.5 ps on ``trn_tx_credit_message[0]`` to their
input registers; hold passes (+0.9 ps, across the slices +17.3 ps). These are the receive-input paths whose port
budget flat timing counts from its own reference register (``signoff/pending``, ``flat_timing``).

The top's checks on the final base top, at 1dba049 (08:50 to 09:42, beside engine-qnan's sign-off): scan flush PASS
(56 chains, all 44,063 scan flops), four-state reset PASS, ``PASS level figures`` (slice 45.2%, widest channel
11.49 um, SLVT 11.0% and 10.1%, 62,837 placed top cells), and ``make views``: ``PASS views of base``.

engine-qnan on the final base top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-qnan-engine`` (the base top's database with the qnan slices' GDS merged in, 178 cells of the slice
reused) and ``make signoff-engine-qnan QNAN_SIGNOFF_THREADS=10 QNAN_SIGNOFF_FLAGS=--record`` from the patched copy
(08:57 to 09:57):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 112 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL engine-qnan (not signed off): 27 passed; failed: design; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passes, timing, DRC and LVS included. The cause is the bench, not the layout: the repair of the kept grants and of
``COUNT_DONE`` added two runs to the top's bench (``reset_kept_grants``, ``back_to_back``), which now has twelve, sign-off's most, and the
qnan patch (``eco/qnan/bench.patch``) makes one ``special`` run into two, one for each vector file. The qnan
revision's bench needs its two vector files in one run, or the base bench one run fewer, before engine-qnan is
signed off again. The run's ``--record`` rows were merged into ``runs/signoff.csv`` by the make target and are not
committed, since the run failed. The qnan views pass ``views-check`` (``PASS views of qnan``).

engine-qnan with the qnan bench in twelve runs (fa5ce04, 22addd4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's bench reads a second vector file in its ``special`` run through ``+vectors2`` (fa5ce04), whose cases run
after the first file's; a missing or empty vector file is now an error where it used to fall back to generated
values. ``eco/qnan/bench.patch`` puts both qnan vector files in one ``special`` run of the top's bench, so the
qnan top's bench has twelve runs like the base's; the slice's qnan bench keeps its three runs. On the qnan
revision's engine bench the run reads 294 lines from ``fp_vectors_qnan.hex`` and 45 from
``fp_vectors_qnan_directed.hex`` and ends ``BENCH PASS``; the base RTL ends ``BENCH FAIL: 41 errors`` on the first
file; a missing second file ends ``BENCH FAIL: 1 errors`` (``ERROR no vector file``). ``make eco-qnan-test`` passes
on both revisions as before, and its judge fails on swapped logs. The qnan slice ECO's target now depends on the
RTL patches alone (22addd4), so a change to ``bench.patch`` does not run the slice ECO again.

``make signoff-engine-qnan QNAN_SIGNOFF_THREADS=10 QNAN_SIGNOFF_FLAGS=--record`` from the patched copy at 22addd4
(15:17 to 16:12 on 2026-12-28), on the final base top with the qnan slices:

.. code-block:: text

   PASS  design       14 of 14 items passed, 125 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  drc          3 of 3 items passed, 3274 s
   SIGNOFF PASS engine-qnan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

**engine-qnan is signed off.** The lock run from the checkout passed (``PASS lock``). Its figures equal
engine-base's on the same top: setup +6.083 ps at SS, hold +0.947 ps at FF, 290.5 mW; its ``--record`` rows are
committed (17065ff).
