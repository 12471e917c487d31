Integration notes
=================

``allreduce_engine`` is the two-tree allreduce offload of the NIC, a hard block of 736.128 x 249.75 um in ASAP7 that
contains eight placed copies of the partition ``reduction_slice``. It runs on the engine clock ``clk`` at 943 ps and
has an AHB-Lite control port on the fabric clock ``fclk`` at 2 ns. Its ports and registers are specified in
`Interface of the allreduce engine`_, and its floorplan, clocking and power in the `plan <plan.html>`__. These
notes give what the chip needs to place, feed, time and test the block.

.. _Interface of the allreduce engine: interface.html

Views
-----

The views are build outputs and are never kept in the repository. ``make views`` writes them from the routed
databases into ``build/views/REVISION/engine`` for the top and ``build/views/REVISION/slice`` for the partition, and
checks them. ``VIEWS_REVISION`` names the revision (``base`` by default), and ``VIEWS_SLICE`` and ``VIEWS_ENGINE``
name the folders that hold each level's ``final.odb`` and ``final.gds`` (``build/slice/base`` and
``build/engine/base`` by default). The sessions read copies of those databases, taken when the run starts, because
other work can replace a database in ``build/`` while the views are written. Every file name below starts with the
level's module name.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is written
   * - GDS
     - ``.gds``
     - the level's ``final.gds`` as it is; the top's holds the eight slices and their SRAMs
   * - netlist
     - ``.v``
     - ``write_verilog`` from ``final.odb``, without taps and fillers; the top's netlist has ``reduction_slice``
       as a cell
   * - SPEF
     - ``_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - sign-off's own extraction of ``final.odb`` (``signoff run ... --only lock,parasitics``)
   * - SDC
     - ``_func.sdc``, ``_shift.sdc``
     - ``write_sdc`` from a session that reads the flow's SDC in that mode against the built clock tree
   * - LEF
     - ``.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the typical session
   * - Liberty
     - ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one openroad session for each corner

The corners are the kit's NLDM libraries. Slow is SS at 0.63 V and 100 C, typical is TT at 0.70 V and 25 C, and fast
is FF at 0.77 V and 0 C.

``make views`` ends with ``make views-check``, which fails on any of the following:

- a view that is missing or empty
- an SDC line that is not a plain SDC command, such as ``source``, or that evaluates Tcl
- an SDC that a fresh session reads with a warning, or writes back differently
- Liberty pins that differ from the LEF's, or mean Liberty delays not ordered fast < typical < slow
- a GDS that differs from the level's ``final.gds``, or SPEF that sign-off extracted from another database

``make views-check-test`` shows the check failing on a missing Liberty view, on an SDC that sources a file and on an
SDC that names a port the design does not have.

Each revision takes its databases as follows.

.. list-table::
   :header-rows: 1

   * - revision
     - slice views from
     - top views from
     - state
   * - ``base``
     - ``build/slice/base``
     - ``build/engine/base``
     - built and checked on the signed-off top
   * - ``qnan``
     - ``build/slice/qnan``
     - the base top with the ``qnan`` slice merged in
     - built and checked on the signed-off top
   * - ``yield``
     - ``build/slice/base``
     - ``build/engine/yield``
     - built and checked on the signed-off yield top

The ``base`` views behind these notes were built and checked on the signed-off top, the slew stage's result (attempt
15, ``runs/engine_slew_eco.rst``; sha256 ``8bde150e...``), which sign-off judged ``SIGNOFF PASS engine-base: 29
passed`` (the slew sign-off, 83aa1f6), with slice route 8's slice (sha256 ``f67d70d9...``), by ``make -f views.mk
views-revision`` in 23 minutes at two threads at 7e87c77. The ``qnan`` views were built and checked the same way
at 2a21c7c on the same top with the qnan slice's GDS merged in (22 minutes). No session took more than 3.1 GB on make
signoff 1's build, where both revisions' views were first built; memory was not read in the later runs. The
``yield`` views were built and checked the same way at b185974 on the yield top that sign-off judged ``SIGNOFF PASS
engine-yield: 29 passed`` (yield sign-off 3, ``runs/engine_yield_eco.rst``; sha256 ``7eecd6a3...``), with the base
slice, in 23 minutes beside the yield revision's ``--release`` run: ``PASS views of yield``.

A later revision is built with ``make views VIEWS_REVISION=yield VIEWS_ENGINE=build/engine/yield
VIEWS_ENGINE_VARIANT=yield``, and likewise for ``qnan`` with ``VIEWS_SLICE`` and ``VIEWS_SLICE_VARIANT``. The
variant is the sign-off variant that reads the same database, since the SPEF comes from sign-off's run of that
variant. The check fails when the database that sign-off extracted is not the one named in ``VIEWS_SLICE`` or
``VIEWS_ENGINE``. The ``qnan`` top needs a GDS and sign-off variant of its own, because the top's ``final.gds`` holds
the base slice.

Parasitics
~~~~~~~~~~

The ASAP7 platform has a single OpenRCX rules file (``rcx_patterns.rules``, one process model), so there is no
maximum or minimum RC. Sign-off extracts once and writes the same SPEF under SS, TT and FF. The three files of each
level are therefore identical, and the corners differ in their cells and in the SDC's 5% derates only. The top's
SPEF holds the top's own nets. Each slice instance takes the slice's SPEF (``read_spef -path u_slice_N``).

Constraints
~~~~~~~~~~~

Each SDC is standalone. It sources nothing and every figure in it is a number, with the clocks, case analysis,
budgets, drivers, loads, derates and exceptions of that mode. The flow's SDC counts each port budget from the mean
clock arrival at the registers. In the written file this becomes ``-reference_pin`` on the clock pin of one register,
the one nearest the mean arrival at all three corners, so the file belongs to the netlist of the same revision. In
the top's ``base`` and ``qnan`` views the ``clk`` budgets refer to ``u_host_buffer.g_entry[0].data[32]$_DFF_P_/CLK`` in
``func`` and the base's to ``u_scheduler.pick_rx_row[0]$_DFF_P_/CLK`` in ``shift``, whose case analysis opens every
clock gate.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session that loads only its own corner. With several corners loaded,
``write_timing_model`` gives the fast view the slow corner's clock-to-output, which hides hold misses one level up.
The views are written from the flow's SDC without ``set_driving_cell``, because the model would otherwise count the
clock port's driving cell into every arc. The constraints are those of the flow, with ``scan_en`` free and
``test_mode`` at 0, so the models hold the functional and scan shift arcs but not the reset synchronizer bypass. The
top's views are written with the slice's views of the same corner.

The SDC's derates (0.95 early, 1.05 late, on cells and wires) are applied when a view is written, and each arc holds
one table, the late one. A level above that applies its own early derate to the view therefore reads an output's
earliest change at about the block's late path, some 5% of the arc later than the block's own cells give: about
10 ps on a 200 ps clock-to-output. Hold at the block's outputs needs that margin one level up. The engine's own top
keeps 15 ps of hold at FF on every path from a slice output for this reason (``flow/engine/eco_slice_hold.tcl``),
and flat timing, which times the slices' cells, judges the result.

In the ``base`` views of make signoff 1's build the slice's LEF and its three Liberty views are identical to the
slice flow's own abstract in ``build/slice/base/abstract``, against which the top was built and signed off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - figure
   * - ``clk``
     - engine clock
     - 943 ps in ``func``, 10 ns in ``shift``
   * - ``fclk``
     - fabric clock, asynchronous to ``clk``
     - 2.0 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - engine reset, active low
     - at least 20 ns
   * - ``frst_n``
     - fabric reset, active low
     - at least 20 ns

Both clocks carry 28 ps of setup and 8 ps of hold uncertainty. Paths between them are bounded by one ``clk`` period
(943 ps in ``func``) without clock latency and have no hold check. The clock tree is inside the block, and sign-off
gives 482.7 ps of insertion delay for it (``clock_latency_ns`` in ``build/signoff/engine-base/report.json``). The
Liberty views include it in every arc.

Each reset is released through a two-stage synchronizer in its own domain, so its release needs no timing from
outside. In the SDC each reset is an input bounded by its domain's period (943 ps for ``rst_n``, 2.0 ns for
``frst_n`` in ``func``), without a hold check. While the transport, the DMA engine or the AHB-Lite bus stay out of
reset, ``rst_n`` must be asserted synchronously to ``clk`` and ``frst_n`` to ``fclk``, as the SDC times them, because
the handshake outputs follow the reset combinationally.
What each reset clears is given in the specification (Reset).

The handshake outputs (``trn_rx_tready``, ``trn_rx_credit_valid``, ``trn_tx_tvalid``, ``dma_rd_req_valid``,
``dma_rd_tready``, ``dma_wr_tvalid`` and ``ahb_hreadyout``) are flop outputs ANDed with the asynchronously asserted
reset of their domain. They therefore have a combinational arc from ``rst_n`` or ``frst_n``, and they are 0 from the
edge at which the reset falls. Every other output comes straight from a register.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the block's insertion delay is not part of
them. An input delay is the time after that clock edge at which the driver outside has its data at our pin. An
output delay is the time that the receiver outside needs before the next edge. Minimum delays are 0. The figures
below are those of the written SDC views.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - input and output delay in ``func``
   * - ``trn_rx_*``, ``trn_tx_*``
     - west
     - ``clk``
     - 613 ps
   * - ``dma_rd_*``, ``dma_wr_*``
     - east
     - ``clk``
     - 380 ps
   * - ``ahb_*``
     - south
     - ``fclk``
     - 1.0 ns
   * - ``scan_in[54:0]``, ``scan_out[54:0]``
     - south
     - ``clk``
     - 377.2 ps (40% of the period)
   * - ``scan_in[55]``, ``scan_out[55]``
     - south
     - ``fclk``
     - 800 ps (40% of the period)

In ``shift`` every data, scan and reset port has 4.0 ns, 40% of the 10 ns period, on its own clock. ``scan_en`` and
``test_mode`` are held by case analysis in both modes and have no budget.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and every output to drive 4 fF. The chip must keep
its drivers and loads within these, or the budgets no longer hold. Only a register sits between each pin and the
logic, and the transport port registers are placed within 20 um of their pins.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - level
     - signal pins
     - supply pins
     - obstructions
   * - top
     - 2,400, on M4 at the west (``trn_*``) and east (``dma_*``) edges, and on M5 at the south edge (``ahb_*``,
       ``scan_*``, ``test_mode``, both clocks and both resets)
     - ``VDD`` and ``VSS``, vertical M7 straps of 0.544 um across the whole height, one pair every 2.176 um (336
       for ``VDD``, 337 for ``VSS``)
     - M1 to M7 over the whole block
   * - slice
     - 347, on M5 along the south edge
     - ``VDD`` and ``VSS``, horizontal M6 straps across the whole width
     - M1 to M6

The top's north edge has no pins. The LEF gives the place of every pin. ``clk`` sits at the middle of the south edge.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The chip feeds the block where its own horizontal M8 straps cross our M7
straps of the same net. The M8 straps are 40 um apart and alternate. The block must be placed so that the ``VDD``
straps lie at 46, 126 and 206 um from the block's south edge and the ``VSS`` straps at 6, 86, 166 and 246 um. A
``VDD`` strap then crosses the middle of each slice row and ``VSS`` straps cross near both of its edges. That gives
1,008 feed points on ``VDD`` and 1,348 on ``VSS``, one at each crossing. ``flow/engine/power_sources.tcl`` lists them
in ``power_sources.toml`` with the results of the top's floorplan stage, and sign-off reads a copy of that file
(``signoff/engine-power-sources.toml``), which ``make engine-final`` compares with the floorplan's. Nothing of the
chip's may run on M7 or below over the block.

Our M7 straps are 0.544 um wide, the widest in the layer's width table, at a pitch of 2.176 um for each pair, so
they cover half of M7 over the whole block. Each slice draws its power through the straps above it.

Static IR drop must stay within 3% on each rail, measured from the feed points. The slice takes 1.0% of it and the
top 2.0%. The top's analysis puts each slice's power on the slice's M6 pin straps along the slice's centre line, so
it gives the drop up to the slices' supply pins, and the slice's own analysis adds the drop inside a slice.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - sign-off run
   * - top
     - 2.0%
     - 1.95% (13.7 mV, over ``u_slice_0``)
     - 1.74% (12.1 mV, over ``u_slice_7``)
     - the slew sign-off (the slew stage's result, 83aa1f6); make signoff 1 read the same
   * - slice
     - 1.0%
     - 0.48% (3.4 mV)
     - 0.39% (2.7 mV)
     - slice route 8, signed off at 56b6f32
   * - sum
     - 3.0%
     - 2.43%
     - 2.13%
     -

With the earlier grid (0.544 um straps every 10.8 um, ``VDD`` straps at 20, 100 and 180 um) the top read 5.72% and
5.10%. The grid trials are in ``runs/engine_route_10.rst``. The top's run takes 288.9 mW on the workload at TT, with
29.4 mW for each slice from the slice's own run.

Estimates
---------

These figures are estimates, and the chip should hold margin against them.

- The SRAM ``fakeram_256x64`` has a typical Liberty view only, which every corner uses. The SDC derates its delays by
  10% where other cells get 5%. Paths through the SRAMs are therefore estimated at the slow and fast corners, and so
  are the Liberty views of both levels, which contain them.
- The SRAM's power is what its Liberty view states (about 3.1 mW a macro on the slice's workload, in
  ``build/signoff/slice-base/power/instances.tsv``). Sign-off notes that power and IR drop are estimates for that
  reason.
- The IR drop is static, with ideal supplies at the feed points.
- The Liberty views are timing models of one netlist and extraction, without the SDC's driving cells, and with its
  late derate in every arc (see Timing models). The LEF
  obstructions cover every layer that each level uses, whatever lies under them.
- The SPEF is one extraction for all three corners, as described under Parasitics.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` 943 ps, ``fclk`` 2.0 ns
     - 0
     - 0
   * - ``shift``
     - both 10 ns
     - 1
     - 1

The block has 56 scan chains on ``scan_in[55:0]`` and ``scan_out[55:0]``, each in one clock domain with at most
1,000 flops.

- Chains 0 to 31 pass through the slices, four each. Chain ``4i + k`` is chain ``k`` of ``u_slice_i``.
- Chains 32 to 54 hold the top's ``clk`` flops.
- Chain 55 holds the ``fclk`` flops.

``scan_en`` is also the test enable of every clock gate, so every gate is open during shift. ``test_mode`` bypasses
the reset synchronizers, so the tester drives the resets of both domains directly. The synchronizer flops are the
only ones with an asynchronous clear and stay off the chains. The scan flops are SDFH cells, which have only a QN
output, so data inverts at every flop along a chain and the pattern generator must allow for it.

Partition
---------

The top uses ``reduction_slice`` through the slice's own abstract. Its outline is 164.862 x 83.7 um. The north row
of slices uses the abstract as it is, and the south row mirrors it (MX), so that every slice's pins face the spine.

Every slice input goes straight to a register, and every output comes from one. The top drives the inputs from its
column registers and captures the outputs in its column return registers, so each side of the boundary gets half
the period, 471.5 ps, counted from the mean clock arrival. The slice has no reset. The top must hold every command
input at 0 while the engine is in reset.
