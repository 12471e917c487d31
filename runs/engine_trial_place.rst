Top-level trial placement
=========================

The first run of the top flow on the full RTL, with the routed slice's abstract (LEF and one Liberty view per
corner), through synthesis, floorplan, grid, scan swap and stitch, and global placement at 4 threads.

.. code-block:: text

   figure top_cells 46419            (the top's own synthesized netlist; 32,000 planned)
   figure top_flops 14534
   figure top_cell_area_um2 6917.0
   die 720.8 x 246.0 um, channels 11.48 / 11.53 / 11.48 um, strips 21.1 um, spine 80.2 um
   2,195 port registers, all within 7.96 um of their pins
   figure cells 53619                (placed, with scan and port buffers)
   figure slvt_pct 4.0

Setup after global placement, before any repair:

======================  =======  =========  ===========  ====================
constraints             corner   WNS        TNS          violating endpoints
======================  =======  =========  ===========  ====================
flow (scan_en free)     SS       -413 ps    -2,540 ns
flow (scan_en free)     FF       -133 ps    -67.6 ns
func                    SS       -199.5 ps  -2.87 ns     53
func                    FF       -21 ps     -0.05 ns
======================  =======  =========  ===========  ====================

The flow's own figures are dominated by ``scan_en``, which reaches 14,500 pins unbuffered until repair. In func
mode the worst path runs from the engine reset synchronizer beside the AHB pins at the south middle to the reset
gating of ``trn_rx_tready`` on the west edge, about 360 um against the 330 ps that the transport budget leaves. The
fix is a reset synchronizer beside each port strip (an RTL change). Another 16 misses start at ``dma_rd_req_ready``,
which ``host_read_requester`` uses without a port register, and the placement check fails on that port for the same
reason. Routability-driven placement overflowed across the slices and did not converge, so it was turned off, and
congestion is still to be judged at global route. The picture (``pictures/engine_placed.png``) shows the top's logic
crowding the centre and west of the spine.

The top's own netlist is 45% over the 32,000 cells planned (the size check allows 1.5 times, 48,000). Most of it is
scan flops and about 9,200 inverters that the SDFH cells' QN outputs bring. None of these results meets the milestone's
-47 ps, and they stay open.
