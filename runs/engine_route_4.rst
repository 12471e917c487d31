Top global routing: the host-write FIFO in blocks
=================================================

Engine route 5 gave the best tree yet (-48.4 ps of setup at SS, hold met), but its global routing overflowed over
slices 3 and 7 and at the spine's east end, and three FIFO placements and a wider strip had not cleared it. This
record covers the two runs that found and removed the cause (engine routes 8 and 9), on the RTL of commit 40ac735
and the slice of slice route 7, in a scratch work folder at 8 threads.

Cause
-----

``scripts/cut_demand.tcl`` counts the nets whose pins lie on both sides of a cut line, a lower bound of the wires
that must cross it. Over the slices the top has only M7, which runs north to south, so every wire between the east
strip and the rest of the top crosses the spine's east end, where the horizontal layers offer about 3,735 tracks
at the router's 0.25 adjustment.

On the placed database of engine route 5, 3,605 nets crossed that line. Sorted by driver, 1,947 of them ran from a
FIFO entry in the spine to a cell of its read multiplexer in the east strip. The entries had been held at full
density against the spine's edge, so the placer put their multiplexers in the strip beside the ``dma_wr_tdata``
registers, and all 4,096 entry outputs had to leave the spine instead of 512 multiplexer outputs. The strip's own
cuts were not the problem (490 nets across the spine's north edge against 964 tracks).

Runs
----

Engine route 8 held each bit's multiplexer cells (found backwards from the port register's D pin to the entries)
with its entries, spread from the spine's east end at 60% of the rows. The edge crossing fell to 1,180, but each
bit's cells now ran across its neighbours' and the cuts inside the FIFO rose to 3,384 at 20 um from the edge.
Global routing overflowed across the spine (36,374 on 19,934 routing cells at its first report) and was stopped.
The tree had also lost setup (-96.9 ps), on the host operand buffer's gate enables.

Engine route 9 (commit 543030d) packs each bit's 8 entries and about 15 multiplexer cells into a block of its own,
2.5 x 2.7 um at 60% of the rows. The 529 blocks are tiled in the 45.8 um at the spine's east end, in rows ordered by
their pins' heights, so that only the bit's write data and multiplexer output leave a block. The tree stage also
frees ``test_mode`` for its design repair: the resizer leaves nets held constant alone, and the test mode's inverse
had run 732 um unbuffered from one INVx1 (2.74 ns of slew).

=========================================  ==============  ==============  ==============
figure                                     engine route 5  engine route 8  engine route 9
=========================================  ==============  ==============  ==============
nets across the spine's east end (placed)  3,605           1,180           1,215
most nets across a cut inside the FIFO     2,363 (20 um)   3,384 (20 um)   1,822 (40 um)
setup at SS after the tree, ps             -48.4           -96.9           -64.0
setup TNS after the tree, ns               -0.89           -12.05          -2.52
hold at FF after the tree, ps              +4.1            -17.2           -6.6
global routing                             overflow        overflow        no overflow
=========================================  ==============  ==============  ==============

Global routing of route 9 ended with no overflow after 9 minutes 50 seconds (1,562,310 um of wire, 38.5% of M2 and
32.2% of M4 in use). After the repairs on the global routes the stage report gave:

========================================  =====================
figure at global route (engine route 9)   value
========================================  =====================
setup at SS, ps                           +2.5 (TNS 0)
setup at FF, ps                           +152.3
hold at SS, ps                            +16.9
hold at FF, ps                            -7.6 (TNS -1.76 ns)
hold cells (resizer and input registers)  3,013
cells / cell area                         61,549 / 10,137.6 um2
SLVT share                                9.1%
========================================  =====================

The hold misses at FF are transport inputs (``trn_rx_tdata`` to ``rx_data``). The flow's repair had met them with
5 ps to spare against the input budgets of the tree stage's SDC, but a budget counts from the mean register
arrival, and the global routes' clock wires moved that mean. The report reads the SDC again and sees the new mean.
The ECO stage now delays input misses at their registers first, with budgets read against the extracted tree.

Routed top
----------

Engine route 9 went on through detailed routing (0 violations after 9 iterations, 84 minutes at 8 threads) and the
finish stage, and its results were put in ``build/engine``. A sign-off run without the decks and the function checks
(``--only`` with its own ``--out``) judged the routed database before any ECO:

===================================  ============================================================
check                                engine route 9, before the ECO
===================================  ============================================================
setup, func, SS / TT / FF            -44.2 / +99.6 / +151.0 ps (60 endpoints at SS, TNS -0.93 ns)
hold, func, SS / TT / FF             -28.8 / -26.5 / -26.3 ps (243 endpoints at FF)
setup, shift, SS                     +812.8 ps
port skew, SS / TT / FF              41.6 / 33.8 / 29.4 ps (at most 47.15), passes
clock slew at TT                     44.6 ps (at most 60), passes
clock skew                           75.8 ps
slew                                 664 pins at SS, worst 0.575 ns (at most 0.32)
utilization (sign-off's count)       66.5%, 61,572 placed cells
IR drop                              0.99%
router violations, LVS, equivalence  0, pass, pass
===================================  ============================================================

The worst setup path runs from the host operand buffer's lane index to a column's DMA word register across the
spine. The hold misses are the transport inputs again (230 of 243 at FF, -1 to -10 ps) and one scan input. Sign-off
measures an input budget from the register nearest the mean arrival (``g_column[6].u_column.dma_word[47]`` here),
which stood up to 10 ps from the mean that the flow's SDC computes, so the flow's repair, which had met its own
budgets with 2 to 5 ps to spare, left them short. About 600 of the 664 slew pins are SE pins on 20 scan-enable nets
with 28 to 122 loads: the repair on the global routes holds ``scan_en`` at 0, and the resizer leaves constant nets
alone. The rest are long two-pin nets, mostly scan hops between distant flops and nets along the die's edges.

The ECO stage (``make engine-eco``) was changed for these three classes: every scan-enable net with more than 24
loads is split into clusters of at most 24 by location, each driven by a buffer at its centre (822 buffers on the
431 nets of the tree), input misses get a margin of 12 ps at their registers (437 cells), and setup is repaired by
sizing alone.

ECO
---

The ECO stage ran on engine route 9 (the flow of commit ff4bc53, 8 threads, 74 minutes): 822 scan-enable cluster buffers,
437 delay cells at input registers, 18 resizer hold buffers and 46 resized cells, 1,313 cells in all, with 2,042
nets routed again to 0 violations in 10 iterations. A second sign-off run without the decks judged the result:

======================================  =====================  =================================
check                                   before the ECO         after the ECO
======================================  =====================  =================================
setup, func, SS, ps                     -44.2                  -12.8 (7 endpoints, TNS -45.9 ps)
setup, func, TT / FF, ps                +99.6 / +151.0         +106.7 / +150.9
hold, func, SS / TT / FF, ps            -28.8 / -26.5 / -26.3  +18.2 / +10.4 / +2.3
slew pins over, SS                      664                    154 (worst 0.546 ns)
port skew at SS / clock slew at TT, ps  41.6 / 44.6            41.8 / 45.3
IR drop                                 0.99%                  1.67%
placed cells                            61,572                 62,849
======================================  =====================  =================================

Hold is met in both modes at every corner, and every check but slack and electrical passes. The remaining setup
misses run from ``u_message.engine_busy`` to the host operand buffer's clock-gate enables, whose early clock the
sizing-only repair cannot make up. The remaining slew pins sit on long nets along the die's edges and across the
slices, where a buffer has no row. IR drop rose with the 1,300 new cells and stays within the 2.0% limit; why it rose
by 0.7 points was not looked into.

The whole sign-off run with the decks and ``--record`` then gave ``SIGNOFF OPEN engine-base``: 27 checks passed,
DRC among them, and only slack and electrical are open, with the figures above.
