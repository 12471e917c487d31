Top-level placement with repair
===============================

The second placement of the top, on the RTL of commit f4ee2a4 (strip reset synchronizers, DMA request skid register,
kept synchronizer flops) with the flow of commit b3a5742, at 4 threads, through detailed placement. The slice is read
through its routed abstract.

What changed since the trial
----------------------------

- The trial's worst path ran 360 um from the engine's reset synchronizer to the gating of ``trn_rx_tready``. Each
  port strip now has its own synchronizer, but the first synthesis merged all three, since they sample the same
  reset, and placed the survivor at the south middle (``u_east_reset_sync.stage2`` at x = 360 um). A ``keep``
  attribute on the synchronizer's flops holds the copies apart, and the port register placement puts each beside its
  pins.
- Detailed placement failed (``DPL-0036``, 281 instances) in the centre channel, which global placement had packed
  with the control registers that the AHB pins pull south. The detailed placer treats even a partial blockage as
  hard. The channel is now closed to cells above the rows of the south port buffers during global placement, and
  every blockage is lifted once global placement is done.
- Repair buffers of the placement step had no supply connection (466 pins), which the placement check caught. The
  detailed placement hook now joins them.
- The stock placement step repairs only slew and load. In func mode it left the host-write FIFO read 316 ps short:
  the read index fans out over the FIFO, which the placer spreads over 280 um of the spine, and the selected word
  travels on to the east strip. The detailed placement hook now repairs setup in func mode (``scan_en`` held at 0),
  which resized 421 cells and added 27 buffers in a trial on the same database.

Figures
-------

.. code-block:: text

   figure top_cells 46584             (synthesized; 32,000 planned)
   figure top_flops 14560
   figure port_registers 2204
   figure port_register_reach_um 15.83
   figure cells 54164                 (placed, with scan, port and repair buffers)
   figure slvt_pct 5.1
   figure setup_wns_slow_ps -3.9      (func, SS, ideal clocks, placement parasitics)
   figure setup_tns_slow_ps -11.0
   figure setup_wns_fast_ps 58.5
   figure hold_wns_fast_ps -16.7      (before any hold repair)

=================================  ==========  ==========
func mode, SS                      trial       this run
=================================  ==========  ==========
setup WNS after global placement   -199.5 ps   -329.6 ps
setup WNS after repair_design      not run     -316.0 ps
setup WNS after setup repair       not run     -3.9 ps
worst path                         reset gate  host-write FIFO read
=================================  ==========  ==========

The pick loop of the issue scheduler arrives at 724.8 ps at its worst endpoint (``window_present[0]``), within
80% of the period (754 ps). The floorplan check passes, with every port register within 15.8 um of its pin. The top's
own netlist stays at 46,584 cells, over the 32,000 planned and under the size check's 48,000. The figures after
global placement are worse than the trial's, because the strip synchronizers now sit in the strips and their gating
paths are short, while the FIFO read, long before repair, took the lead.
