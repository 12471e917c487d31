Engine route 11 to global routing: enable clusters in the flow, closed edge bands
=================================================================================

Two causes found on engine route 10 (``engine_route_10.rst``) belong to the flow rather than to the ECO:

- The top's scan enable reached its flops through 445 nets of up to 125 loads. The flow never split them, so the
  ECO had to add cluster buffers among routed cells.
- The east strip's nets to the outer ends of the channel between slices 2 and 3 ran 180 um along the die's edge,
  in the 1.08 um margin beside a slice and in the 0.715 um band that the slice's abstract leaves free along its far
  edge. No row there takes a repeater.

Both were changed on branch ``route11`` and judged at global routing, in a work tree of its own
at 8 threads (the count of route 10), while ECO attempt 10 ran on route 10. Synthesis was skipped by its key; the
floorplan, placement, tree and global routing ran anew.

Changes
-------

- ``flow/engine/scan_enable.tcl`` (new) and ``flow/engine/clock_repair.tcl``: after the chains are restitched and
  before the tree stage's design repair, every enable net with more than 24 loads is split by location into groups
  of at most 24, each under a BUFx4 at its centre, as the slice does (``flow/slice/scan_enable.tcl``).
- ``flow/engine/floorplan.tcl``: the obstruction over the margin beside each slice covers M1 to M6 (M2 and M3
  before) and reaches 1 um into the slice.

The first trial (c7b9df6) closed only the die margin. Its global routes of the five nets named in route 10's record
still ran on M2 inside the slice's free band (y 247.95 to 248.52 um for ``place31375``'s net), which led to the
second change (23f4197).

Global routing
--------------

=======================  ===================  =====================  ============================
figure (flow's reports)  route 10 (30c7758)   route 11a (c7b9df6)    route 11b (23f4197)
=======================  ===================  =====================  ============================
setup at SS, ps          -1.7                 -2.7                   -3.4 (TNS -5.9)
hold at FF, ps           +1.3                 +1.7                   +2.3
hold at SS, ps           +15.7                +18.5                  +15.4
cells                    61,839               62,626                 62,692
hold cells               3,462                3,460                  3,463
enable cluster buffers   0                    819 on 397 nets        819 on 397 nets
slew misses (estimate)   47 pins              41 pins                45 pins
wire length              1,550,321 um         1,561,310 um           1,568,412 um
overflow                 0 (7 extra passes)   0 (9 extra passes)     0 (13 extra passes)
=======================  ===================  =====================  ============================

In route 11b the five nets from the east strip's corners reach the channel's outer end through the spine: their
global routes span y 160 to 241 um and x 546 to 680 um, and the repair after global routing buffered them (their
nets were renamed by the inserted buffers). The placement is the same as route 10's (-95.6 ps at SS with ideal
clocks), since obstructions above M1 do not steer the placer.

The slew misses in the estimate are the same class in all three: INVx2 and INVx3 drivers of slice inputs along the
spine (``_48634_`` to ``u_slice_7``, 360 ps), which the estimate puts at 320 to 360 ps and which read up to
0.76 ns once routed on route 10. They remain for the ECO.

Not run: detailed routing of route 11. The ECO on route 10 needed the memory (about 22 GB a router run of the top),
so route 11 was stopped at global routing, and its changes stay on branch ``route11`` until a detailed route and an
ECO show that they improve every figure of route 10. ``make signoff`` on main still builds route 10's flow.
