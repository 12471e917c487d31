Yield revision of the top as a layout ECO
=========================================

The ``yield`` revision adds a registered low-credit flag to each of the four counters that the pick reads, and
lets a tree whose destination holds fewer than 4 credits give its turn to the other tree (Y1 in
``doc/design_review.rst``). We bring it into the routed top with ``flow/engine/eco_yield.tcl``, run by ``make
eco-yield-engine``. The script compares the revision's synthesized netlist with the base's by simulation, gives
the stale base nets new drivers built from the revision's gates, adds the four flags beside their counters'
``available`` flops, places the new cells with every base cell locked, and routes again only the nets it changed.

This record covers the run from commit 765dec1 with the ``eco_yield.tcl`` and ``eco.mk`` of the commit that adds
it, at 4 threads, in ``build/eco/yield/engine_eco``.

Routed base
-----------

The ECO now starts from the timing ECO's result (``YIELD_ENGINE_SOURCE``, by default the folder of
``build/engine/results/asap7/engine/eco/6_final.odb``), and reads the flow's synthesis netlist
(``build/engine/results/asap7/engine/base/1_2_yosys.v``) as the base netlist. The earlier default, the flow's own
routed top, lacked the timing ECO's cells, and the old recipe looked for the base netlist in the source folder,
which the timing ECO does not write.

The timing ECO was being run again (its rounds 3 and 4) while we ran, so the ECO read a copy of its previous
result, given on the command line as ``YIELD_ENGINE_SOURCE``. That database is engine route 10 with ECO attempt 10
(``eco_rounds.tcl`` of 6c0c7b2), sha256 ``59184cb5...``, the same file that sign-off judged in the attempt 10 run
of ``runs/engine_route_10.rst`` and that ``build/engine/base/final.odb`` held when we started. Its extraction
(``6_final.spef``) came from the same run.

Netlist edit and placement
--------------------------

.. code-block:: text

   [INFO FLW-0973] .../build/engine/results/asap7/engine/base/1_2_yosys.v: 47199 cells.
   [INFO FLW-0973] .../build/engine/yield/synth.v: 47118 cells.
   [INFO FLW-0976] 74 endpoints change function, new registers: u_credits.low[0]$_SDFF_PN1_, ...
   [INFO FLW-0979] 14 patch points.
   [INFO FLW-0984] 216 cells added, 28 removed.
   [INFO FLW-0985] ECO added 216 cells, removed 28, moved 0 of 73546 placed base cells (limit 1470); 436 nets are routed again.

The count of placed base cells is taken after the fill cells are removed. The script now stops with FLW-0988 when
more than ``YIELD_ENGINE_MOVE_LIMIT`` percent (2%) of them move. Legalization moved the 216 new cells by at most one
site, and the HPWL changed by less than 0.01%.

Each flag is created as the scan twin of its synthesized flop, placed at its counter's ``available`` flop, and
connected to that flop's clock net and scan enable. It enters the chain just ahead of that flop: the flag takes
the flop's old SI net, and its QN drives the flop's SI.

===================================  ===========================================  ==========================
flag                                 clock leaf (driver, sinks in the base)       beside
===================================  ===========================================  ==========================
``u_credits.low[0]``                 ``clknet_leaf_11_clk_tap_1_east_net_regs``   ``u_credits.available[0]``
``u_credits.low[1]``                 ``clknet_leaf_8_clk_tap_1_east_net_regs``    ``u_credits.available[1]``
``u_credits.low[2]``                 ``clknet_leaf_9_clk_tap_1_east_net_regs``    ``u_credits.available[2]``
``u_credits.low[3]``                 ``clknet_leaf_5_clk_tap_1_east_net_regs``    ``u_credits.available[3]``
===================================  ===========================================  ==========================

Each leaf is driven by a BUFx24 leaf buffer of the east tap's register tree and had 20 sinks in the base. The
flags, like the ``available`` flops, have no enable, so no clock gate lies above them.

Detailed routing
----------------

Detailed routing first routes the ECO's own nets. If the router stops on DRT-1231, the script removes the wires of
every signal net and routes the whole design again from the global routes, as ``eco_rounds.tcl`` does, for at
most three attempts, and then stops with FLW-0986. A stop with any other error ends the run at once. The earlier
retry removed only the stopped cell's nets. On engine route 9 the incremental route stopped at 70% of its first
pass on ``u_host_buffer.g_entry[2].data[279]/SE``, a flop that the ECO had not touched.

The whole-design router takes 22 to 25 GB, and so does the timing ECO. Detailed routing therefore waits while
``free -m`` shows less than ``YIELD_ENGINE_ROUTE_MEMORY`` (30,000 MB) available, polling every 60 s and printing
one line each time it waits. Memory alone was not enough. In our first run the check passed at 38,697 MB while the
timing ECO was still reading its database, and ten minutes later the two sessions held 22.3 GB and 17.8 GB with
6.9 GB left. We stopped our session. The wait now also holds while any process has an argument in
``YIELD_ENGINE_ROUTE_WAIT_FOR``, by default ``FLOW_VARIANT=eco``, which every ORFS call of the timing ECO carries.

.. code-block:: text

   [INFO FLW-0991] Detailed routing waits: 21949 MB available of 30000 MB, 1 processes with FLOW_VARIANT=eco; next look in 60 s.

Result: not known. The run was lost with the machine it ran on (its cache went with it) while its detailed routing was under way, so it has no figure here. The next run is the one of ``make signoff`` in clean build 2 (``runs/clean_build_2.rst``), on that build's timing ECO result.

Timing
------

Slack in ps. The flow's figures are ``flow/engine/report.tcl`` on ``6_final.odb`` and ``6_final.spef`` in func
mode (``report_base`` and ``report_final`` in the work folder's logs). Sign-off's TT figures before the ECO are
from the attempt 10 sign-off run of the same database.

======================  ======================  ======================
figure                  base (copy, flow)       yield ECO (flow)
======================  ======================  ======================
setup, SS               -13.3 (TNS -28.2)       not run
setup, TT (sign-off)    +96.1                   not run
setup, FF               +143.2                  not run
hold, SS                +19.2                   not run
hold, TT (sign-off)     +9.2                    not run
hold, FF                +2.2                    not run
cells                   62,490                  not run
======================  ======================  ======================

Pick loop
---------

``make eco-yield-figures`` times the pick loop at SS on the routed database with its extraction: the worst path
from the clock pin of a loop register (the counters' ``live``, ``available`` and ``low`` flops and the scheduler's
turn, window and picked flags) to the next state of the loop, counted from the launching clock edge at that pin.
The plan keeps the loop within 80% of the period (754 ps).

.. code-block:: text

   figures_base: figure pick_loop_ps 726.1 slack 110.7 from u_credits.available[1]$_SDFF_PN0_/QN to u_scheduler.window_picked[0]$_SDFFE_PP0N_/D
   figures_base: figure pick_loop_ps 214.0 slack 670.8 from u_scheduler.interior_turn$_SDFFE_PP1P_/QN to u_scheduler.interior_turn$_SDFFE_PP1P_/D
   figures_base: figure pick_loop_ps none from u_credits.low*

On the base the loop takes 726.1 ps, 28 ps inside the budget. The turn flag back to itself takes 214.0 ps.

After the ECO: not measured, since the routed revision was lost.

Dry run on clean build 2
------------------------

On the new machine the script ran from commit 4be9298 on clean build 2's routed top before its timing ECO (engine
route 10 as rebuilt, ``YIELD_ENGINE_SOURCE`` set to the flow's own results), at 4 threads in a folder of its own,
up to the wait before detailed routing, and was then stopped, since the revision's base is the timing ECO's result:

.. code-block:: text

   [INFO FLW-0979] 14 patch points.
   [INFO FLW-0984] 216 cells added, 28 removed.
   [INFO FLW-0985] ECO added 216 cells, removed 28, moved 0 of 72895 placed base cells (limit 1457); 436 nets are routed again.
   [INFO FLW-0991] Detailed routing waits: 34252 MB available of 30000 MB, 2 processes with FLOW_VARIANT=eco; next look in 60 s.

The wait held while the timing ECO ran, with enough memory free, as it should. The synthesis and the ECO are now
file targets (``build/engine/yield/synth.v`` and ``final.odb``), so that a finished ECO is not run again by a later
``make signoff``.

Sign-off and scan flush
-----------------------

``signoff/engine-yield.toml`` is included by ``signoff/engine.toml`` and cannot be run alone (``SIGNOFF ERROR:
kind must be one of block, cells, analog, models``). The revision is judged as ``signoff/engine.toml -D
variant=yield`` from the patched copy, as qnan is. ``make eco-yield-signoff`` runs the lock from the checkout,
checks that the copy's limits files equal the checkout's, links the copy's ``build/slice``, ``build/engine`` and
``build/signoff`` to the checkout's, and runs the other checks from the copy. The run without decks is
``YIELD_SIGNOFF_CHECKS=design,routing,lvs,corners,parasitics,slack,electrical,clocks,power,ir,frozen,equiv
YIELD_SIGNOFF_OUT=build/signoff/engine-yield-only``. ``make scan-flush-engine-yield`` runs the scan flush of
``checks.mk`` on ``build/engine/yield/final.odb`` in ``build/checks/yield``.

No sign-off run of the revision has been made.

Checks of the script
--------------------

- The move limit, on the base with 2,000 of its placed cells shifted by one site and the script's count and limit
  run on it: ``moved 2000 of 73546 placed base cells (limit 1470)`` and FLW-0988, exit 1. With 1,000 shifted
  cells it passed.
- The wait, with the script's loop run in tclsh: it waited at a limit above the machine's memory, it waited while
  a process had ``FLOW_VARIANT=eco`` (the timing ECO's own make), and it went on with neither. Our second run
  stopped at the wait with ``can't read "others"``, since the second condition was skipped whenever memory was
  short. The loop now reads both before it tests them.
- The retry loop, in tclsh with a stand-in router: one stop then success (two calls, every signal net's wires
  removed once), a stop in every attempt (FLW-0986 after three), and another error (FLW-0994 at once).

Run on the slew stage's result (the first to route)
---------------------------------------------------

``make eco-yield-engine`` at 175949b with ``YIELD_ENGINE_SOURCE`` set to the slew stage's attempt 15 (the base top
that passes sign-off, ``runs/engine_slew_eco.rst``), 8 threads, work folder outside the build, 11:57 to 13:04 on
2026-12-26. In make signoff 1 the same ECO, on the timing ECO's result, had stopped on DRT-1231 and been killed for
want of memory in the whole-design routing that followed (``runs/make_signoff_1.rst``).

.. code-block:: text

   [INFO FLW-0976] 74 endpoints change function, new registers: u_credits.low[0]$_SDFF_PN1_, u_credits.low[1]$_SDFF_PN1_, u_credits.low[2]$_SDFF_PN1_, u_credits.low[3]$_SDFF_PN1_
   [INFO FLW-0979] 14 patch points.
   [INFO FLW-0984] 216 cells added, 28 removed.
   [INFO FLW-0985] ECO added 216 cells, removed 28, moved 0 of 73551 placed base cells (limit 1471); 436 nets are routed again.
   [INFO FLW-0962] Pin access: 67 nets have a wire end on a routing-cell line inside a pin shape of their own (46330 nets have a pin shape across such a line); their wires are routed again.
   [INFO FLW-0993] Detailed routing ended on attempt 1.
   [INFO FLW-0997] ECO routing: 436 nets of the ECO, 67 for pin access ahead of routing and 0 after DRT-1231 stops were routed again.

The routing ran incrementally and clean (2,423 violations after the first pass, 22 after the fourth, 0 after the
fifth), with no DRT-1231 stop. The flow's final report on its own extraction then read setup -1,087.1 ps at SS
(TNS -29.5 ns) and -152.3 ps at FF, hold +19.6 ps at SS and +2.3 ps at FF; on the same report the base reads +8.5
and +144.9 ps. The worst path ends on a new flag, ``u_credits.low[0]``: twenty levels from a start register
through the counter's next value, then eight of the ECO's gates (``yield_cell_257`` to ``yield_cell_217``), weak
cells on wires of 9 to 18 fF with slews up to 335 ps, that no repair has sized or buffered.

Sign-off of the revision (``make eco-yield-signoff YIELD_SIGNOFF_FLAGS=--record YIELD_SIGNOFF_THREADS=6`` from the
checkout at 7e87c77, the revision's database and GDS copied into ``build/engine/yield``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 225 s
   FAIL  electrical   1 of 13 items passed, 539 s
           fail slew/func/SS: 64 pins over; worst yield_cell_429/A 0.8552 ns (at most 0.32), yield_cell_437/A1 0.8533 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst u_transport_ports.grant_count[3]$_DFF_P_/QN 49.16 fF (at most 46.08), u_transport_ports.grant_count[2]$_DFF_P_/QN 48.87 fF (at most 46.08)
   ERROR power        0 of 1 items passed, 539 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 5 errors, after: [3797.933 ns] ERROR peer 3 chunk 63 word 31 has tlast 0
   FAIL  slack        33 of 36 items passed, 552 s
           fail setup/func/SS: -1.0871 ns (at least 0), u_message.start_accept$_SDFF_PN0_/QN to u_credits.low[0]$_SDFF_PN1_/D; 237 of 32295 endpoints miss, by 29.53 ns in all
   PASS  lvs          7 of 7 items passed, 811 s
   FAIL  gatesim      19 of 22 items passed, 1342 s
           fail final/test=workload: fails from seed1, ones: BENCH FAIL: 5 errors, after: [3797.933 ns] ERROR peer 3 chunk 63 word 31 has tlast 0
           fail final/test=back_to_back: fails from seed3: BENCH FAIL: 8 errors, after: [1780.855 ns] ERROR peer 3 chunk 7 word 31 has tlast 0
           fail final/test=random_latency: fails from seed2: BENCH FAIL: 1 errors, after: [20459.799 ns] ERROR no transfer for 20000 cycles while message 3 runs
   FAIL  equiv        5 of 6 items passed, 1798 s
           fail registers: 92 of 14692 registers' next states differ from the synthesised netlist: u_credits.low[0], u_credits.low[1], u_credits.low[2], u_credits.low[3], u_interior_table.read_present[0] and 87 more

(excerpts; ``ir`` also ended in ERROR on the same workload run, and the bench on the patched RTL passed, 15 of 15.)

So the routed revision is wrong twice over:

- Function. The ECO's netlist is not the revision's: 92 registers' next states differ, among them the four new
  flags and registers of the host-write path (``u_scheduler.hw_*``), the slot tables' read registers and the
  transmit chunk counter, and three bench tests fail on it at gate level. The script chooses its 14 patch points
  and the nets it reuses by comparing simulated values of the two netlists, and counts 0 endpoints left wrong by
  the same simulation (1,024 uniform random patterns at registers and ports, ``SIMULATION`` in the script); equal
  values under such patterns are no proof that two nets are equal. A net that is 1 only on a rare state, such as a
  last-word flag that needs a counter at its end value, is 0 under every pattern, so its values equal a constant's
  or another rare net's, and the script may take one for the other. The failing registers (``u_scheduler.tx_last``,
  ``u_scheduler.hw_last``, the chunk counter) and the failing bench line (``peer 3 chunk 63 word 31 has tlast 0``)
  fit that. It is a lead, not a finding: which of the reused nets or patches is wrong was not read.
- Timing. The new flags take the counters' next value and compare it, so their cones are the counters' own paths
  (which meet setup by a few ps) plus the compare, and the ECO's gates are neither sized nor buffered after
  placement: 64 slew pins over the limit at SS, all on its own cells, and setup -1,087 ps at SS.

The same weakness sits one step earlier: the script decides which endpoints change function by the same
simulation (``endpoint_right``), so an endpoint whose function changes only on rare states is taken as unchanged
and is never patched. Reuse at least leaves out nets that are constant under every pattern; endpoint selection has
no such guard.

Next: a sound patch (changed endpoints and reused nets decided by a formal equivalence check of the two synthesized
netlists, register by register, rather than by random patterns, for instance Yosys's equivalence commands or ABC's
combinational check on the netlists cut at their registers; or every changed endpoint's cone copied whole from the
revision down to registers and ports, whose names match), then repair of the new cells' slew and
setup after placement; and a flag whose cone does not lengthen the counter's path, such as one computed from the
counter's present value and its increment and decrement terms in parallel, which changes the revision's RTL
patch and needs the model, the directed cases and review row Y1 again.

Patch by proof (commits 70c4075 and 00dcf5c)
--------------------------------------------

The lead above held. ``eco_yield.tcl`` now asks ABC rather than the patterns wherever a wrong answer would change
the function (``flow/engine/eco_formal.tcl``). Each question is a list of pairs of nets from two netlists. Both
cones are cut at flops, latches, clock gates, macros and ports and written as BLIF with the same inputs, and
``yosys-abc`` answers with ``&cec -n``, one SAT problem per pair. An undecided pair, a missing result line or
counts that do not add up stop the run (FLW-0943 to FLW-0945). ABC reports nothing more once one pair is trivially
different, such as one net the other's complement. Such a pair is therefore taken as different, and the rest go to
ABC again.

- Changed endpoints: every endpoint of the base is compared with the revision's. The patterns stay as a
  consistency check: an endpoint that differs under them but is proved unchanged stops the run (FLW-0939).
- Patches: the search still proposes by the patterns. A patch must make some endpoint right under them and none
  wrong. It is then proved, with every patch before it: each endpoint that it reaches and that was right must stay
  right.
- Reuse: a revision net takes a base net only once the two are proved equal, and never a net in a patch's fanout.
- Endpoint fixes: an endpoint that is still wrong after the patches takes its revision cone at the endpoint. The
  new net enters above the buffers that serve that endpoint alone, so its hold buffers stay.
- Check of the edited database: before placement the database is read back as a netlist and compared with the
  revision at every endpoint that both have, clock pins aside. These are not compared: scan pins, the scan chains'
  ends (tied low in the revision), and the timing ECO's clock-gate clones, which have no counterpart. An endpoint
  still wrong takes its revision cone, and the check runs again (three times at most, FLW-0934).
- Patterns: the 32-pattern words now alternate uniform values with odds of a 1 of 1 in 8, 7 in 8, 1 in 32 and 31
  in 32, so that full and empty counts occur.
- Placement: a new cell starts at the centre of its inputs' drivers and its outputs' loads, not of every pin on its
  nets.
- Repair: the resizer sizes and buffers the ECO's nets on placement estimates (``repair_design`` to a 20% margin,
  then ``repair_timing -setup`` with ``scan_en`` at 0). Base cells and nets without a pin of a new cell are held
  (``dont_touch``). Base cells on such nets may be resized and moved, and count against the move limit.
- ``ENGINE_YIELD_STOP=placed`` ends a run after placement and repair, with the database written, for trials.

The check of the edited database was seen to fail on a bad edit. Its first run compared the database after the
simulation-chosen patches of the earlier script and found 172 endpoints wrong: 116 real ones, among them
``u_scheduler.hw_last``, ``u_credits.available[1]`` and the slot tables' ``read_word``, and the 56 chain ends, which
are now left out. The proof of changed endpoints found 181, where the patterns had seen 74.

The revision's low flag changed form. Its first form compared the counter's next value, so it sat behind the
counter's carry chain. Even with the new placement and repair, the flags missed by up to 107 ps on placement
estimates. A next count below 5 needs both the count and the grant below 8, so the flag now adds only their three
low bits (``eco/yield/credit_counters.patch``). ``eco/yield/low_flag_proof.sv`` holds both forms. The SAT proof in
``make eco-yield-test`` shows them equal for every count, grant and take, and fails on a seeded fault in the sum.
Behaviour, model and directed cases are therefore unchanged. ``make eco-yield-test`` passes: the proof, the five
pick cases on both revisions, and the bench at 2.189 cycles a flit. Design review row Y1 records the change.

Trials to placement (``ENGINE_YIELD_STOP=placed``, 4 threads, work folder outside the build, on the slew stage's
top; 5 to 12 minutes each; slack in ps on placement estimates with ``scan_en`` at 0, where the base top itself reads
-71.9 ps on ``u_dispatch.dispatch_bank[0]``):

==========================  ================  ==============  ==============  ==============  ======================
trial                       changed (seen by  patches, fixes  reuse refused   cells added,    new flags after repair
                            the patterns)                                     removed
==========================  ================  ==============  ==============  ==============  ======================
first flag, uniform         181 (74)          14, 61          121 of 967      754, 425        -106.6 worst
second flag, uniform        181 (74)          32, 88          245 of 1,918    1,121, 686      -24.9; counters -188
second flag, biased         181 (88)          14, 51          88 of 865       587, 360        -8.5 to +134.3
==========================  ================  ==============  ==============  ==============  ======================

In each trial the check of the edited database found all 17,659 compared endpoints equal to the revision on its
first pass. With the second flag and uniform patterns, 88 endpoints were left to fix at the endpoint. Their copied
cones, on the ``live[2]`` counter, then missed by up to 188 ps. The biased patterns let the patch search reach 37
more endpoints. In that trial the worst path after repair is the base's own (-75.3 ps on
``u_dispatch.dispatch_bank[1]``). The counters read +28.7 ps or more, against +112.8 ps on the base, and the
flags +7.5 ps or more on the grant paths from ``fclk`` and -8.5 ps or more in ``clk``. ``repair_design``
resized 14 cells and added 45 buffers on 23 nets, and ``repair_timing`` resized 161 cells and added 23 buffers.

Routed revision by proof
------------------------

``make eco-yield-engine YIELD_ENGINE_THREADS=8 YIELD_ENGINE_ROUTE_MEMORY=20000`` from the checkout at 00dcf5c
(the ECO's scripts as there), on the slew stage's top, 18:59 to 20:13 on 2026-12-26. A first start at 18:38 was
killed by the kernel for want of memory in its detailed routing, beside the top router of make signoff 2
(``runs/make_signoff_2.rst``). Its steps up to routing repeated the last trial exactly:

.. code-block:: text

   [INFO FLW-0976] 181 endpoints change function (88 of them under the random patterns), new registers: u_credits.low[0]$_SDFF_PN1_, ...
   [INFO FLW-0979] 14 patch points; 51 endpoints left to fix at the endpoint.
   [INFO FLW-0938] Reuse (reuse): 865 pairs equal under the patterns, 88 of them not equal.
   [INFO FLW-0935] Check 1: 17659 endpoints compared, 0 differ.
   [INFO FLW-0984] 587 cells added, 360 removed.
   [INFO FLW-0985] ECO added 655 cells, removed 360, moved 88 of 73551 placed base cells (limit 1471); 1331 nets are routed again.
   [INFO FLW-0993] Detailed routing ended on attempt 1.
   [INFO FLW-0997] ECO routing: 1331 nets of the ECO, 67 for pin access ahead of routing and 0 after DRT-1231 stops were routed again.

The 655 added cells are the 587 of the edit and the resizer's 68 buffers. The 88 moved base cells are those that
the repair resized on the ECO's nets (0.12% of the placed base cells, against the 2% limit). Detailed routing took
49 minutes at 8 threads and peaked at 23.4 GB. Its violations went 3,647, 411, 353, 19, 0, with no DRT-1231 stop.

The flow's final report on its own extraction read setup -25.9 ps at SS (TNS -163.4 ps), +148.9 ps at FF, and hold
+19.6 ps at SS and +2.3 ps at FF. The base reads +8.5, +144.9, +19.3 and +2.2 ps on the same report. The worst paths
end on ``u_scheduler.tx_chunk`` (-25.9 ps). They run from ``u_dispatch.dispatch_valid`` through five of the patch's
cells into base RVT cells that the repair held. A new flag from ``u_message.start_accept`` follows at -24.1 ps.

Sign-off of that database (``make eco-yield-signoff YIELD_SIGNOFF_FLAGS=--record YIELD_SIGNOFF_THREADS=6`` at
0949089, 20:17) had passed these before the kernel killed its main process at 20:29, for want of memory beside make
signoff 2's slice sign-off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 220 s
   PASS  frozen       6 of 6 items passed, 274 s
   PASS  bench        15 of 15 items passed, 553 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  electrical   13 of 13 items passed, 601 s
   FAIL  slack        35 of 36 items passed, 611 s
           fail setup/func/SS: -0.025908 ns (at least 0), u_dispatch.dispatch_valid$_SDFF_PN0_/QN to u_scheduler.tx_chunk[11]$_DFF_P_/D; 18 of 32295 endpoints miss, by 0.1634 ns in all
   PASS  gatesim      22 of 22 items passed, 689 s

It also passed size, placement, structure, design, grid, macros, coverage, crossings, parasitics and corners. It
did not reach routing, LVS, DRC or IR, and it gave no verdict. Equivalence with the revision's netlist and the
gate-level bench now pass, where the first routed revision failed 92 registers and three tests.

Setup is then repaired in place by ``flow/engine/eco_yield_vt.tcl`` (``make eco-yield-engine`` runs it after the
ECO, as the ``yield_vt`` variant, at 3b488e4, 20:35 to 20:49). It uses the timing ECO's third-round method on the
ECO's routed and filled database with its extraction. For each endpoint within 10 ps, it tries the combinational
cells of the worst path with their SLVT twin of the same size and keeps a swap only where the endpoint gains. It
then checks that no cell was added, moved or changed family and that every wire is kept:

.. code-block:: text

   [INFO FLW-0965] Threshold voltage pass 1: 45 endpoints within 10 ps, 89 cells swapped, worst setup 7.3 ps (func).
   [INFO FLW-0965] Threshold voltage pass 2: 2 endpoints within 10 ps, 0 cells swapped, worst setup 7.3 ps (func).
   [INFO FLW-0967] Threshold voltage: 89 cells swapped, no cell added or moved, every wire kept.

The flow's final report then reads setup +7.3 ps at SS and +148.9 ps at FF, and hold +19.6 and +2.3 ps. The cell
count is unchanged at 62,790.

Pick loop (``make eco-yield-figures`` on the ECO's result before the swaps, SS, routed, extracted):

.. code-block:: text

   figures_base: figure pick_loop_ps 726.1 slack 110.4 from u_credits.available[1]$_SDFF_PN0_/QN to u_scheduler.window_picked[0]$_SDFFE_PP0N_/D
   figures: figure pick_loop_ps 811.9 slack 11.5 from u_credits.available[1]$_SDFF_PN0_/QN to u_scheduler.window_picked[1]$_SDFFE_PP0N_/D
   figures: figure pick_loop_ps 730.9 slack 92.0 from u_credits.low[2]$_SDFF_PN1_/QN to u_scheduler.window_picked[1]$_SDFFE_PP0N_/D

The loop takes 811.9 ps, over the plan's 80% of the period (754 ps), against 726.1 ps on the base. In synthesis
without wires the revision's scheduler already had 55.5 ps less slack than the base. The patch and its placement
add the rest. The flags themselves start paths of 730.9 ps.

Sign-off of the swapped revision ("yield sign-off 2")
----------------------------------------------------

``make eco-yield-signoff YIELD_SIGNOFF_FLAGS=--record YIELD_SIGNOFF_THREADS=10`` from the checkout at 3b488e4,
20:52 to 21:41, on the swap stage's result (``build/engine/yield/final.odb``, 20:49), alone on the machine but
for light runs (the pick-loop figures and the trial below):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 249 s
   PASS  frozen       6 of 6 items passed, 305 s
   PASS  electrical   13 of 13 items passed, 470 s
   PASS  slack        36 of 36 items passed, 475 s
   PASS  gatesim      22 of 22 items passed, 583 s
   PASS  lvs          7 of 7 items passed, 979 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 2915 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail reduction_slice: build/signoff/slice-base/report.json says PASS, but changed since: rtl/allreduce_engine.sv, rtl/credit_counters.sv, rtl/issue_scheduler.sv
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL engine-yield (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

(excerpt; size, placement, structure, crossings, grid, design, bench, macros, coverage, parasitics, corners, power,
mutants, routing, exceptions, clocks, constrained, sdc and rtl passed as well). ``goals`` includes the moved-cell
goal: ``cells_moved_percent`` 0.041 against at most 2.0. Sign-off counts 0.041%, where the ECO's own count of
resized or moved base cells is 0.12%. The lock-only run from the checkout passed.

The one failure is the levels check. The slice's sign-off tests the slice in the top's bench, so the base slice's
run read the base top's RTL, and the yield copy's top RTL differs (``signoff help levels``: the block's run must say
PASS "on the same GDS and RTL"). ``make eco-yield-signoff`` now signs the base slice off again from the patched
copy, into ``build/signoff/slice-yield``, and engine-yield's levels check reads that run (``slice_run`` in
``signoff/engine.toml``, c1d9a12). engine-qnan names its slice run the same way.

The swaps left the cell count and every wire as they were. Figures from ``scripts/signoff_table.py`` on this run's
report: utilization 66.6%, die 183,848 um2 (736.1 x 249.8 um). Setup in func is +7.3 / +100.9 / +146.0 ps at SS /
TT / FF (TNS 0), and in shift +826.7 / +1,103.2 / +1,266.9 ps. Hold is +19.6 / +9.2 / +2.3 ps in both modes. Port
skew is 27.3 ps, clock slew at TT 48.2 ps, IR drop 1.95%, and DRC and router violations are 0.

Pick loop on this database (``make eco-yield-figures``, SS, with the swap stage's extraction):

.. code-block:: text

   figures: figure pick_loop_ps 788.2 slack 33.1 from u_credits.available[1]$_SDFF_PN0_/QN to u_scheduler.window_picked[2]$_SDFFE_PP0N_/D
   figures: figure pick_loop_ps 725.5 slack 95.4 from u_credits.low[2]$_SDFF_PN1_/QN to u_scheduler.window_picked[2]$_SDFFE_PP0N_/D

The loop takes 788.2 ps, still over the plan's 754 ps. The flags' own paths take 725.5 ps.

Pick-loop pass (trial)
----------------------

The swap stage now has a second pass (cd2c680). Every loop path over ``ENGINE_YIELD_LOOP_BUDGET`` (754 ps at SS,
counted as ``make eco-yield-figures`` counts it) has its combinational cells tried with their SLVT twin. A swap
stays where that endpoint's loop time falls. The pass ran outside the build (4 threads, the ECO's result as source):

.. code-block:: text

   [INFO FLW-0965] Threshold voltage pass 1: 45 endpoints within 10 ps, 89 cells swapped, worst setup 7.3 ps (func).
   [INFO FLW-0968] Pick loop pass 1: 6 loop paths over 754 ps, 20 cells swapped, 2 left, the longest 768.3 ps.
   [INFO FLW-0968] Pick loop pass 2: 2 loop paths over 754 ps, 3 cells swapped, 1 left, the longest 758.2 ps.
   [INFO FLW-0968] Pick loop pass 3: 1 loop paths over 754 ps, 2 cells swapped, 0 left, the longest 0.0 ps.
   [INFO FLW-0967] Threshold voltage: 114 cells swapped, no cell added or moved, every wire kept.

The figures script on that database, with the ECO's extraction (the swaps change no wire), gives a loop of
748.7 ps, with the flags' paths at 719.9 ps:

.. code-block:: text

   figure pick_loop_ps 748.7 slack 72.6 from u_credits.available[1]$_SDFF_PN0_/QN to u_scheduler.window_picked[2]$_SDFFE_PP0N_/D
   figure pick_loop_ps 719.9 slack 101.0 from u_credits.low[2]$_SDFF_PN1_/QN to u_scheduler.window_picked[2]$_SDFFE_PP0N_/D

``make eco-yield-engine YIELD_ENGINE_THREADS=8`` at c1d9a12 (21:43 to 21:58) then ran the stage with the pass in
the build. It made the same 114 swaps, and its final report reads setup +7.3 ps at SS and hold +2.3 ps at FF. The
figures script on its own extraction (``make eco-yield-figures``' script, run through ORFS directly so that the
patched copy stayed in place under the running sign-off) gives the same loop:

.. code-block:: text

   figure pick_loop_ps 748.7 slack 72.6 from u_credits.available[1]$_SDFF_PN0_/QN to u_scheduler.window_picked[2]$_SDFFE_PP0N_/D
   figure pick_loop_ps 234.0 slack 661.4 from u_scheduler.interior_turn$_SDFFE_PP1P_/QN to u_scheduler.interior_turn$_SDFFE_PP1P_/D
   figure pick_loop_ps 719.9 slack 101.0 from u_credits.low[2]$_SDFF_PN1_/QN to u_scheduler.window_picked[2]$_SDFFE_PP0N_/D

The loop takes 748.7 ps after the ECO, within the plan's 754 ps, against 726.1 ps on the base. The first
crash of the trial (a segmentation fault in ``PathExpanded``) came from reading a path's endpoint after an arrival
query, which drops the path. Every figure of a path is now read first.

Sign-off of the revision with the loop pass ("yield sign-off 3")
----------------------------------------------------------------

``make eco-yield-engine YIELD_ENGINE_THREADS=8 && make eco-yield-signoff YIELD_SIGNOFF_FLAGS=--record
YIELD_SIGNOFF_THREADS=10`` from the checkout at c1d9a12. The swap stage ran with its loop pass (21:43 to 21:58). The
base slice was then signed off again from the patched copy (``SIGNOFF PASS slice-base: 28 passed``, lock N/A in the
copy, 21:58 to 22:07). The top's sign-off ran from 22:07 to 22:48, beside one light job (the scan flush below):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  frozen       6 of 6 items passed, 285 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  gatesim      22 of 22 items passed, 574 s
   PASS  lvs          7 of 7 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 2657 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS engine-yield: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

(excerpt; every other check passed too). The lock-only run from the checkout passed. Its 17 ``--record`` rows are
merged into ``runs/signoff.csv``. ``scripts/signoff_table.py`` on its report gives the same figures as yield
sign-off 2, to the tenth of a ps. The 25 loop swaps moved no figure that the table shows. Utilization is 66.6%, the
die 183,848 um2. Setup in func is +7.3 / +100.9 / +146.0 ps at SS / TT / FF (TNS 0). Hold is +19.6 / +9.2 / +2.3 ps
in both modes. Port skew is 27.3 ps, clock slew at TT 48.2 ps, IR drop 1.95%, and DRC and router violations are 0.
Sign-off's moved-cell figure is 0.041% (goal at most 2%), and the bench runs at 2.189 cycles a flit.

The scan flush on this database (``scripts/scan_flush.py`` on its netlist, written by ``write_verilog``, run
directly so that the patched copy stayed in place under the sign-off): all 44,042 scan flops on chains, and every
one of the 56 chains passes.

Open items
----------

- Yield views: built and checked (``make -f views.mk views-revision VIEWS_REVISION=yield
  VIEWS_ENGINE=build/engine/yield VIEWS_ENGINE_VARIANT=yield`` at b185974, 22:50 to 23:13): ``PASS views of
  yield`` on the signed-off database (sha256 ``7eecd6a3...``). This item is closed.
- The revision is not yet rebuilt by one clean ``make signoff``.

Release run: ``make eco-yield-signoff YIELD_SIGNOFF_FLAGS=--release YIELD_SIGNOFF_THREADS=8`` with its own output
folder, from the checkout at c8a58b0 on the same database (the slice run from the copy again, then the top, 22:50
to 00:01): ``SIGNOFF PASS engine-yield: 30 passed; not applicable: lock, antenna, rebuilt, faults``; the lock-only run from the checkout passed.
