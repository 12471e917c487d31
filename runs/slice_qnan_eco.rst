qnan slice ECO
==============

The qnan revision makes the last adder stage of the slice give a canonical quiet NaN. We bring it into the routed
and signed-off base (slice route 8, ``build/slice/base/final.odb``) as a layout ECO, with
``flow/slice/eco_qnan.tcl`` run by ``make eco-qnan-slice``. The script finds the 64 stage 4 registers of
``u_adder_2`` and ``u_adder_3`` whose D cone differs in the resynthesized netlist, copies those cones into the
database, removes the gates of the old cones that drive nothing, places the copies with every base cell locked,
repairs timing and reroutes only the nets it changed.

The earlier version of the script (commit 22e7132) left three things open, all fixed here:

- The twelve NaN flag registers (``nan_1``, ``nan_2`` and ``result_nan`` of each lane of both adders), which the
  base netlist had swept, were plain DFFHQNx1 flops on no scan chain.
- Setup missed at SS and hold at FF (as commit 22e7132 states), and nothing in the script repaired timing.
- ``[frozen]`` clock_tree in ``signoff/slice-qnan.toml`` failed on the twelve new sinks.

Clocks and scan
---------------

Each copied register is created as its scan twin (SDFHx1 for DFFHQNx1, as ``scan_swap.tcl`` does for the base).
Its clock pin joins the leaf net of the nearest base register on the same stage clock of the same lane in the
revision, so the tree keeps its buffers and places and gains one sink per leaf. It is then inserted into a chain
right after the nearest stitched register on that leaf: the new flop's SI takes that register's QN, and the link
that followed (an SI pin, or the hold buffer in front of one) moves to the new flop's QN. SE goes on the
neighbour's scan enable cluster net. The chains keep their convention of QN straight into SI, so each chain that
takes a new flop gains one inverting stage, which ``scripts/scan_flush.py`` traces.

.. code-block:: text

   [INFO FLW-0975] u_adder_3.u_narrow.nan_2$_DFF_P_ joins the leaf clknet_2_2__leaf_u_adder_3.u_narrow.clk_2 of u_adder_3.u_narrow.exponent_2\[4\]$_DFF_P_.
   [INFO FLW-0977] u_adder_3.u_narrow.nan_2$_DFF_P_ stitched after u_adder_3.u_narrow.exponent_2\[4\]$_DFF_P_, ahead of u_adder_3.u_narrow.exponent_2\[6\]$_DFF_P_/SI.
   [INFO FLW-0977] u_adder_2.u_wide.nan_1$_DFF_P_ stitched after u_adder_2.u_wide.zero_sign_1$_DFF_P_, ahead of hold2785/A.

Timing repair
-------------

The repair runs in the ECO session on extracted parasitics, as the top's ECO does: setup by sizing alone with
``scan_en`` held at 0, then hold with ``scan_en`` free, at the flow's hold margin of 5 ps, with the kit's
HB delay cells freed. Repair buffers go beside their loads and are legalized with every other cell locked, after
the fill around them is taken out.

Our first run of the new script (attempt 1) routed the edit and extracted it, then stopped in ``repair_timing``
with RSZ-0089, because the session had no wire RC for the resizer's length checks. The script now sources the
platform's ``setRC.tcl`` (a second start stopped at once on ``LAYER_PARASITICS_FILE``, which ``make run`` does
not export). Every detailed route of the slice took over an hour at 3 threads (attempt 1: 1 h 12 min
for 1,577 nets), so a second route after the repair would not fit in the time we had. The repair now runs before
the one detailed route, on attempt 1's extraction of the same edit, given as ``QNAN_SLICE_PARASITICS``. The edit
is deterministic, and the file matched it net for net: the slack read from it equals attempt 1's (-1.4 ps and
-7.1 ps below). Without that variable the repair reads the base's extraction, where the copies' nets count their
pins alone. Nets made by the repair count their pins alone in either case.

.. code-block:: text

   [INFO FLW-0978] Slack before repair (attempt1_routed.spef), slow corner: setup -1.4 ps, hold 20.1 ps.
   [INFO FLW-0978] Slack before repair (attempt1_routed.spef), fast corner: setup 299.2 ps, hold -7.1 ps.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO FLW-0978] Slack after repair, slow corner: setup 15.6 ps, hold 21.0 ps.
   [INFO FLW-0978] Slack after repair, fast corner: setup 299.2 ps, hold 5.0 ps.

The flow's slack here is read with ``6_final.sdc``, which keeps the flow's own extra hold margins (10 ps at the
SRAM clock pins and at the lane outputs). Its worst hold before repair, -7.1 ps at FF, is a base path into
``u_bank_2.u_macro`` that sign-off does not see as a miss. The worst setup path before repair
(``sum_format[4]`` to ``u_adder_2.u_wide.small_1[8]``) is a base path whose start register also feeds the copies.

Result
------

The run (``make eco-qnan-slice`` at 3 threads, commit e300839, work folders under ``build/s6``) took 75 minutes,
most of it in the one detailed route, which ended with no violation. The last adder stage's 64 registers take new
cones; the 12 flag registers are new.

.. code-block:: text

   [INFO FLW-0970] 1654 nets are routed again, of them those of 268 cells beside the copies.
   [INFO FLW-0973] qnan ECO: 628 cells added (588 copies, 40 repair buffers), 385 gates and 3901 fill cells removed, 1 base cells resized, 0 base cells moved, 1654 nets routed again.
   [INFO FLW-0978] Slack routed, slow corner: setup 11.8 ps, hold 20.1 ps.
   [INFO FLW-0978] Slack routed, fast corner: setup 297.2 ps, hold 4.6 ps.

Sign-off's own count (``frozen``) is 628 cells added, 385 removed, 1 resized and 0 moved of 20,730 placed cells,
so ``cells_moved_percent`` is 0 against the goal of 2%. It counts 2,251 nets rerouted, where the script destroyed
the wires of 1,654, since the router also changes nets beside the ones it was given.

Slack in ps. The flow's figures use ``6_final.sdc`` with its extra hold margins, sign-off's use the project's SDC.

======================  ==================  ===================  ==================  ===================
figure                  base, flow report   routed edit without  ECO, flow report    ECO, sign-off
                        (this run)          repair (attempt 1)   (this run)          (this run)
======================  ==================  ===================  ==================  ===================
setup, func, SS         +18.7               -1.4                 +11.8               +11.8
setup, func, FF         +299.8              +299.2               +297.2              +297.8
hold, SS                +19.6               +20.1                +20.1               +20.1
hold, FF                -6.7 (SRAM pin)     -7.1 (SRAM pin)      +4.6                +4.6
hold, TT                                                                             +9.4
setup, shift, SS (ns)                                                                +4.640
======================  ==================  ===================  ==================  ===================

Sign-off's worst hold at FF (+4.6 ps, both modes) is a base scan link, ``g_host_delay[0].value[62]`` to
``g_host_delay[2].value[36]/SI``. Its worst setup at SS is ``u_adder_1.sum[8]`` to
``u_adder_3.u_wide.small_1[0]``. Clock skew is 66.4 ps at TT, clock slew 47.3 ps, port skew 35.0 ps, and the
IR drop 0.48%.

Rebuilt by make
---------------

Until now ``build/slice/qnan`` was a link to the folder of the run above under ``build/s6``. We replaced it with
a folder written by ``make eco-qnan-slice`` with the variables that ``make signoff`` uses (4 threads, work folder
``build/eco/qnan/slice``).

Without ``QNAN_SLICE_PARASITICS`` the repair reads the base's extraction, where the copies' nets have no wire.
This was the path that had not been run before. The repair found no setup miss and added 46 hold buffers, and
the routed edit missed setup at SS on the paths through the copies' wires:

.. code-block:: text

   [INFO FLW-0978] Slack before repair (6_final.spef), slow corner: setup 18.7 ps, hold 7.9 ps.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 46 hold buffers.
   [INFO FLW-0978] Slack routed, slow corner: setup -3.6 ps, hold 20.5 ps.
   [INFO FLW-0978] Slack routed, fast corner: setup 297.0 ps, hold 3.8 ps.

``eco.mk`` therefore runs the ECO twice unless ``QNAN_SLICE_PARASITICS`` names an extraction. The first pass
routes the edit as above, and its extraction (``build/eco/qnan/first_pass_routed.spef``) feeds the repair of the
second pass, which starts again from the routed base. The run above is that first pass, made by the one-pass
rule with the same commands. The second pass was run as ``make eco-qnan-slice
QNAN_SLICE_PARASITICS=build/eco/qnan/first_pass_routed.spef``, which is the second half of the two-pass rule
committed in 81bfde4.

.. code-block:: text

   [INFO FLW-0978] Slack before repair (first_pass_routed.spef), slow corner: setup -3.6 ps, hold 12.0 ps.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 46 hold buffers.
   [INFO FLW-0978] Slack after repair, slow corner: setup 9.2 ps, hold 23.0 ps.
   [INFO FLW-0973] qnan ECO: 634 cells added (588 copies, 46 repair buffers), 385 gates and 4037 fill cells removed, 1 base cells resized, 0 base cells moved, 1667 nets routed again.
   [INFO FLW-0978] Slack routed, slow corner: setup 11.2 ps, hold 22.4 ps.
   [INFO FLW-0978] Slack routed, fast corner: setup 297.0 ps, hold 3.8 ps.

The two passes took 57 and 61 minutes, 48 and 52 of them in detailed routing, which ended with no violation
both times. The router's peak memory was 11.1 and 11.5 GB.

Slack in ps, from the two passes and from sign-off's run on the second.

======================  ====================  ======================  ===================
figure                  first pass, flow      second pass, flow       second pass,
                        (base extraction)     (first pass's)          sign-off
======================  ====================  ======================  ===================
setup, func, SS         -3.6                  +11.2                   +11.2
setup, func, TT                                                       +230.6
setup, func, FF         +297.0                +297.0                  +297.9
hold, SS                +20.5                 +22.4                   +22.4
hold, TT                                                              +11.9
hold, FF                +3.8                  +3.8                    +3.8
setup, shift, SS (ns)                                                 +4.640
cells added             634                   634                     634
base cells resized      0                     1                       1
base cells moved        0                     0                       0 of 20,736
======================  ====================  ======================  ===================

Sign-off
--------

The first sign-off ran from the checkout on the files of commit e300839 (``-j 3``, out
``build/s6/qnan_signoff``): ``SIGNOFF FAIL``, 27 passed, failed ``gatesim``, ``rtl`` and ``record``.
``gatesim`` ran the checkout's bench, which expects the base's NaN payloads (``is 7fc00000, expected
7fc789e9`` in ``test=special``), ``rtl`` compared the netlist with the base's RTL, and ``record`` found no
slice-qnan row. The first two passed from the patched copy (``--only gatesim,rtl``).

Sign-off now runs from the patched copy with ``make signoff-slice-qnan``, so that every check reads the
revision's RTL and bench. The copy links to the checkout's ``build/slice``, ``build/engine`` and
``build/signoff`` and to ``runs/signoff.csv``, so the run reads the make-built files and writes its report under
``build/signoff/slice-qnan`` and its rows into the checkout's file. There is no lock folder beside the copy, and
there sign-off's lock check has nothing to compare (``N/A``). The target therefore runs the lock check from the
checkout first (``PASS``, 2 of 2), and then requires the copy's two limits files to equal the checkout's. That
comparison failed when a line was added to the copy's ``slice.limits.toml``, as it must:

.. code-block:: text

   FAIL signoff/slice.limits.toml of the copy differs from the checkout's

We ran the target twice at 4 threads, at commit 81bfde4 on the second pass. The run with
``QNAN_SIGNOFF_FLAGS=--record`` passed 28 checks and wrote 15 figures (``record`` N/A), committed in
``runs/signoff.csv``. The run without it then compared them, and its log is ``build/signoff-slice-qnan.log``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 70 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  slack        36 of 36 items passed, 98 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  gatesim      6 of 6 items passed, 573 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS slice-qnan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its other figures are these. The bench passes (5 of 5 items) with its two canonical NaN runs, and the benches
reach 100% of lines and branches. 29 of 30 mutants and all 20 in control logic are caught. Utilization is 45.4% on the
base's die of 164.86 x 83.70 um. Clock skew is 66.5 ps, port skew 35.0 ps, clock slew 47.3 ps, power 29.46 mW
and IR drop 0.48%. DRC finds nothing, and sign-off counts 2,237 nets rerouted.

Scan flush
----------

On the run of commit e300839, the netlist was written from ``build/s6/qnan_files/final.odb`` with ``read_db`` and
``write_verilog``, as ``checks.mk`` does, and flushed with ``scripts/scan_flush.py``. It passed, and the same
flush on a copy of that netlist with the SI pin of ``u_adder_3.u_narrow.nan_2$_DFF_P_`` left open failed, as it
must:

.. code-block:: text

   FAIL chain 3 reaches u_adder_3.u_narrow.nan_2$_DFF_P_, whose SI pin is open, in reduction_slice
   FAIL coverage: 927 of 3696 scan flops on no chain traced

``make scan-flush-slice-qnan`` runs the same check on ``build/slice/qnan`` (``CHECK_SLICE_REVISION=qnan``). On the
second pass it passed: all 3,696 scan flops are on chains, and 985 to 991 bits matched on each of the four chains
(921, 925, 923 and 927 flops, all inverting, one clock). ``make signoff`` now runs it.

The top with qnan slices
------------------------

``engine-qnan`` is the base top with the qnan slices. Its database and netlist are copies of the base top's, and
``eco/qnan/merge_gds.py`` writes its GDS from the base top's. The script empties the top's ``reduction_slice``
cell, fills it from the qnan slice's GDS with the top's cells of the same names, and removes cells that no longer
have a parent. It fails when a reused cell's shapes differ from the slice's, and when the merged slice differs
from the qnan slice on any layer. ``signoff/engine.toml`` takes the slice views from ``[vars] slice`` (``base``
unless ``-D slice=qnan``), and resolves to the same files as before for engine-base.

The top was being routed again while we worked, so the merge ran on copies of ``build/engine/base/final.gds``
and ``final.odb`` (written at 01:50), taken into ``build/eco/qnan/engine_test``. It reused all 178 cells under
the slice, created and removed none, and passed in 2 min 38 s (a trial merge with the slice of commit e300839
peaked at 1.3 GB). ``merge_gds_test.py`` passes a good
small layout and fails a changed cell, a wrong block name and a second top cell.

A run with ``--only lock,macros,frozen -j 2``, from a copy of the patched copy whose ``build/engine`` pointed at
those files, passed ``macros`` (7 of 7). The lock from the checkout passed (2 of 2). ``frozen`` against
``build/engine/base/final.odb`` stopped at once with ``frozen.start is the final layout itself``, because the
revision's database is a byte copy of the base's (the qnan slice's LEF equals the base slice's). ``engine-qnan``
therefore has no ``[frozen]`` table.

Not checked
-----------

- The second pass's repair read the first pass's extraction, and its routed result was judged on its own
  extraction afterwards. The first pass's routed slice was judged by the flow's report only.
- The whole sign-off of engine-qnan has not been run. Its GDS and database were made from copies of the base
  top, not by ``make eco-qnan-engine`` in ``build/engine/qnan``.
- Flat timing of the top with the qnan slice (``make flat-timing-qnan``) was not run. ``make -n`` shows it reading
  the base top's extraction and the qnan slice's.
- ``make signoff`` has not been run with the qnan targets.
