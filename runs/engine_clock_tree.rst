Top-level clock tree, first runs
================================

The placed top of `engine place 2 <engine_place_2.rst>`_ through the tree builder, first with diagnostics only
(arrivals before any repair, in scratch copies of the database), then as the flow's own step with setup repair and a
capped hold repair (commit b3a5742 and the flow change beside this record). Clock arrivals are at the top's register
clock pins, at SS with placement parasitics, in ps.

Diagnostic runs
---------------

================================  =========  =========  =========  ===================  ==================
tree builder settings             p10        mean       p90        port registers, max  hold WNS before
                                                                                        repair (SS)
================================  =========  =========  =========  ===================  ==================
stock                             632        673        716        923                  -325
with ``-balance_levels``          632        673        716        923                  -325
without macro insertion delay     623        641        673        566 (spread 491      -315
                                                                   to 885 elsewhere)
leaf clusters 20 sinks, 30 um     627        659        692        950                  -365
clock gates cloned per 64 flops   743        774        802        986                  -304
================================  =========  =========  =========  ===================  ==================

The tree's insertion delay is about 680 ps at SS, twice what the plan allows for a trunk along the spine. The tree
builder puts the 98 clock gates and the eight slices on one macro tree and balances the ungated registers against
it with chains of delay buffers (six ``delaybuf`` stages ahead of the register tree). The largest gated groups are
the host-write FIFO entries and the host operand buffer entries, about 520 flops each, spread over 280 um of the
spine, so each gate drives five levels of its own. Port registers of the west strip come last, behind a leaf
buffer far from its flops and four buffers that ``-repair_clock_nets`` added, at up to 923 ps, 250 ps after the
mean. Cloning each large gate per 64 flops by location narrowed the spread only a little and raised the mean.

Flow run
--------

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.            (full hold repair, 13,558 buffers, WNS still -276 ps)
   [WARNING FLW-0972] Hold repair stopped: RSZ-0060      (capped at a tenth of the cells)
   figure hold_buffers 6780
   figure setup_wns_slow_ps -355.9                       (func, after setup repair)
   figure hold_wns_slow_ps -227.4
   figure hold_wns_fast_ps -198.6
   figure flop_insertion_slow_late_ps 244.4 730.5 963.9  (fclk flops included in the minimum)
   figure slice_clock_offset_slow_late_ps u_slice_3/clk -293.0

The worst setup path ends on the clock gating check of a host operand buffer entry: the gate is clocked at 360 ps,
early in the tree, while the flop that launches its enable is clocked at 762 ps. Setup and hold both follow from the
tree, not from the logic, whose placed slack was -3.9 ps with ideal clocks.

The tree is the top's main open item. The plan's own trunk along the spine, with taps near both strips and the
slices, and gates placed at the tap of their group, is the next step. Until then the flow caps hold repair, skips
the repair after global routing (which would stop on the same cap), and the run goes on to routing so that
sign-off can judge the rest of the layout.
