Top-level clock trunk
=====================

The stock tree of `engine clock tree 1 <engine_clock_tree.rst>`_ clocked the west port registers 250 ps after the
mean and the clock gates up to 400 ps ahead of the registers that launch their enables. This record covers the
plan's own trunk (``flow/engine/clock_trunk.tcl``) and the branch balance (``flow/engine/clock_balance.tcl``), from
diagnostic runs on the placed top of `engine place 2 <engine_place_2.rst>`_ to the flow's clock tree stage at
commit d99114a. Arrivals are at the top's register clock pins with placement parasitics, in ps, late at SS and early
at FF. The fclk registers (about 90, near 220 ps) are left out of the spreads.

Diagnostic runs
---------------

The clock tree stage alone, in scratch copies of the database, with arrivals read before any timing repair.

================================================  ======  ======  ======  =====================  ===============
tree                                              p10     mean    p90     port registers, max    hold WNS (SS)
================================================  ======  ======  ======  =====================  ===============
stock, from engine clock tree 1                   632     673     716     923                    -325
stock builder, gates cloned to 32 sinks in 25 um  813     833     865     1,056                  -314
as above, no clock net repair, buffers at 60 um   773     817     861     1,287                  -561
as above, buffers at 40 um                        947     965     999     1,511                  -658
trunk and taps, each tap balanced as a whole      529     593     654     611                    -139
trunk and taps, every tap load balanced           643     649     669     664                    -108
================================================  ======  ======  ======  =====================  ===============

Cloning the wide gates alone narrowed the stock tree's spread to 52 ps, but the builder still reached the port
strips with a long wire from its last branch point, which ``-repair_clock_nets`` then buffered after the tree was
balanced. Leaving the repair out, with buffers spaced along the branches instead, made the strips later still.

With the trunk, the taps differ by up to 130 ps before the balance, because their local trees differ in depth. A
tap's gated registers also come about 80 ps after its free ones, since the builder, given only the tap nets, does
not balance the gates' trees against the register tree. Balancing each load of a tap on its own, in three passes of
whole trunk-buffer stages, left the branches within 21 ps of each other and the p10 to p90 spread at 26 ps.

Flow runs
---------

The flow's clock tree stage with its repair hook, in order. Figures are from the stage's own report in func mode.

=====  =========================================================  ========  ========  ========  =============
run    change                                                     setup SS  hold SS   hold FF   hold buffers
=====  =========================================================  ========  ========  ========  =============
cts 3  trunk, gates cloned to 32 sinks in 25 um                   stopped                       
cts 4  setup repaired with scan_en held at 0                      -62.4     -58.2     -67.2     12,562
cts 5  gates cloned to 16 sinks in 15 um, ICGx5, no gate trees    -45.2     -74.3     -65.7     11,474
cts 6  scan output buffers at their ports, delay cells for hold,  -114.3    +10.9     -20.6     7,366
       hold margin 10 ps, input registers 20 ps early
cts 7  scan input buffers at their ports                          -110.9    +13.2     -20.6     7,362
=====  =========================================================  ========  ========  ========  =============

Each step answered the worst paths of the one before:

- cts 3 was stopped in setup repair. In the flow's own mode ``scan_en`` is free, and its paths to the 1,950 gate
  copies gave 15,938 failing endpoints. Sign-off times them only in shift, at 10 ns, so setup is now repaired with
  ``scan_en`` held at 0, as placement already did.
- In cts 4 the enables of the host operand buffer's gate copies missed their gating check by 62 ps. Each copy drove
  a tree of its own, so it was clocked 165 ps ahead of its registers. With copies of at most 16 registers within
  15 um, each an ICGx5 that drives its registers directly, a gate now comes about 50 ps ahead of them.
- In cts 5 the worst path ran from a chain's last flop in the west strip to ``scan_out[33]`` over a 78 fF port net
  that repair leaves alone. Every scan port now has its buffer at the pin.
- Hold at the input ports needs delay on every input path. An input's hold check sets the register's late arrival
  against the mean register's early one, and the 5% derates on about 350 ps of insertion at FF leave 35 ps to
  cover. The repair could not add it with buffers within the inputs' setup slack. The kit's delay cells
  (``HB*xp67``), a hold margin of 10 ps instead of 15 and input registers clocked 20 ps early brought hold at FF from
  -65.7 to -20.6 ps and the hold buffers from 11,474 to 7,366.

.. code-block:: text

   [INFO FLW-0981] Cloned 91 clock gates into 1861 more.
   [INFO FLW-0984] Tap clk_tap_0_west has no registers near it and is removed.
   [INFO FLW-0983] Trunk of 20 buffers to 9 taps and 8 slices; 4673 register and gate clock pins moved to the taps
   [INFO FLW-0988] Added 70 trunk buffers; 25 branches now arrive within 577.8 to 603.0 ps at the slow corner, leads included.
   figure flop_insertion_slow_late_ps 174.7 580.4 624.1        (fclk registers set the minimum)
   figure flop_insertion_fast_early_ps 91.3 336.0 360.6

Left after cts 7
----------------

- Setup at SS is -110.9 ps on ``dma_rd_req_ready``. Hold repair put a 130 ps delay cell on that input, where it
  feeds both the port register, which needs the delay, and the skid logic, which can't afford it. A few similar
  input paths make up the -2.06 ns of TNS.
- Hold at FF is -20.6 ps on receive data inputs, 2.8 ns in all.
- The clock gating copies were compared with the synthesized netlist by sign-off's ``equiv`` check alone, on a scratch
  database of the trunk with gates cloned to 32 sinks: it passed (``PASS equiv 6 of 6 items``).
