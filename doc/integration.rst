Integration notes
=================

``allreduce_engine`` is the two-tree allreduce offload of the NIC, a hard block of about 750 x 250 um in ASAP7 that
contains eight placed copies of the partition ``reduction_slice``. It runs on the engine clock ``clk`` at 943 ps and
has an AHB-Lite control port on the fabric clock ``fclk`` at 2 ns. Its ports and registers are specified in
`Interface of the allreduce engine`_, and its floorplan, clocking and power in the `plan <plan.html>`__. These
notes give what the chip needs to place, feed, time and test the block.

.. _Interface of the allreduce engine: interface.html

Views
-----

The views are built from the repository and never kept in it. ``make handoff`` builds them from the routed
databases under ``build/``, for the base revision and for each ECO revision (``qnan`` in the slice, ``yield`` in the
top).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the block's layout with the eight slices merged in
   * - LEF
     - the block's abstract, with its outline, pins, supply pins and obstructions on M1 to M7
   * - Liberty
     - a timing model for each corner: slow (SS, 0.63 V, 100 C), typical and fast (FF)
   * - netlist
     - the Verilog netlist of the top and of ``reduction_slice``
   * - SPEF
     - parasitics extracted from the final layout, maximum RC for the slow corner and minimum RC for the fast one
   * - SDC
     - one set of constraints for each mode, ``func`` and ``shift``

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

Both resets may be asserted at any time, without regard to either clock. Each is released through a two-stage
synchronizer in its own domain, so its release needs no timing from outside. The 20 ns minimum is 10 ``fclk`` cycles
and 21 ``clk`` cycles, long enough to flush the slice pipelines and to return both clock-domain crossings to idle.
Each reset may be applied alone, and what it clears is given in the specification (Reset).

The handshake outputs (``trn_rx_tready``, ``trn_rx_credit_valid``, ``trn_tx_tvalid``, ``dma_rd_req_valid``,
``dma_rd_tready``, ``dma_wr_tvalid`` and ``ahb_hreadyout``) are flop outputs ANDed with the asynchronously asserted
reset of their domain. They therefore have a combinational arc from ``rst_n`` or ``frst_n``, and they are 0 from the
edge at which the reset falls. Every other output comes straight from a register.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, so the block's insertion delay is not part
of them. An input delay is the time after that clock edge at which the driver outside has its data at our pin. An
output delay is the time that the receiver outside needs before the next edge. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - clock
     - input delay
     - output delay
   * - ``trn_rx_*``, ``trn_tx_*``
     - west
     - ``clk``
     - 613 ps
     - 613 ps
   * - ``dma_rd_*``, ``dma_wr_*``
     - east
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``ahb_*``
     - south
     - ``fclk``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_*``, ``test_mode``
     - south
     - both, in ``shift``
     - 4.0 ns
     - 4.0 ns

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and every output to drive 4 fF. The chip must keep
its drivers and loads within these, or the budgets no longer hold. Only a register sits between each pin and the
logic, and the transport port registers are placed within 20 um of their pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - ports
   * - west
     - ``trn_rx_*`` and ``trn_tx_*``
   * - east
     - ``dma_rd_*`` and ``dma_wr_*``
   * - south
     - ``ahb_*``, ``scan_*``, ``test_mode``, ``rst_n``, ``fclk``, ``frst_n``, and ``clk`` at the middle of the edge
   * - north
     - none

The LEF gives the layer and place of every pin.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's top grid ends in vertical M7 straps, and the chip feeds it where
its own horizontal M8 straps, 40 um apart, cross them. Over the block's 250 um height that is about six M8 straps.
Nothing else of the chip's may run on M7 or below over the block.

Static IR drop stays within 3% on each rail, measured from those crossings. The slice takes 1.0% of it and the top
2.0%. Power is computed on the workload's activity, with each of the 32 SRAMs taken as 2.5 mW (estimate, because the
SRAM model has a typical view only).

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

Partition abstract
------------------

The top uses ``reduction_slice`` through its own abstract, which the slice flow writes: a LEF and a Liberty model
for the slow, typical and fast corners.

- The outline is about 168 x 84 um (estimate, set from the synthesized area at 45% utilization), with the long edge
  horizontal.
- All signal pins are on M5 along the south edge. The supply pins are on M6.
- The slice routes on M1 to M6 and is covered by obstructions up to M6, so the top crosses it on M7 only.
- The north row uses the abstract as it is, and the south row mirrors it (MX), so that every slice's pins face the
  spine.

Every slice input goes straight to a register, and every output comes from one. The top drives the inputs from its
column registers and captures the outputs in its column return registers, so each side of the boundary gets half
the period, 471.5 ps, counted from the mean clock arrival. The slice has no reset. The top must hold every command
input at 0 while the engine is in reset.
