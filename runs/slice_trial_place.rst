Slice trial placement
=====================

The first run of the slice flow on the full RTL, synthesis through detailed placement at 8 threads (about 6.5
minutes). It decided the die size and showed that the slice meets 943 ps at placement with room to spare.

.. code-block:: text

   figure synth_cells 19039          (4 SRAMs included)
   synthesized area 5246.9 um2       (standard cells about 2497, SRAMs 2750)
   flops 3684, all swapped to SDFH, 4 chains of 921
   die 161.03 x 81.81 um, core 158.87 x 79.65 um
   utilization 44.6 % at floorplan, 44.5 % placed
   SLVT 11.3 % of cells

Timing at SS with ideal clocks, OCV and uncertainty in:

==============================  ==========  ==========
stage                           setup WNS   TNS
==============================  ==========  ==========
global placement                +54.8 ps    0
detailed placement              +57.8 ps    0
==============================  ==========  ==========

Hold before repair was -8.7 ps at SS and -12.1 ps at FF, which the clock-tree stage repairs.

The first placement check found the port and repair buffers with unconnected supply pins. A ``global_connect``
after detailed placement fixed it, and the check now passes. The slice holds about 3,700 flops where the plan
estimated 2,100, since the operand queues and the sum FIFO were added. The cell count stays below the plan's
26,000.
