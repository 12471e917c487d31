Slice sign-off, second whole run
================================

``signoff run signoff/slice.toml -j 6 --record`` on the slice routed at commit b3a5742, whose clock tree keeps leaf
clusters within 20 um. Every check ran, and the verdict is ``SIGNOFF PASS slice-base: 27 passed``. ``record`` wrote
the rows of ``runs/signoff.csv``.

Cause and fix of the clock slew
-------------------------------

The first run failed ``clocks`` on 87.2 ps of slew at TT at 11 flops of one child operand queue. Their leaf buffer
stood 30 um from them, at the edge of the 50 um clusters that the tree builder had chosen for itself, and the routed
wire to them was slow. Holding the tree's cells in place after the tree was built changed nothing, because the
buffer had been put there by the tree builder, so that change was taken out again. With ``CTS_CLUSTER_DIAMETER`` and
``CTS_CLUSTER_SIZE`` at 20, the worst clock slew is 45.1 ps.

An intermediate run of the same layout failed only because ``signoff/pending`` still listed the slew fault, and
nothing failed under that row.

==========================  =================  =================  ===============
figure                      sign-off 1         sign-off 2         limit
==========================  =================  =================  ===============
setup slack, SS             +19.2 ps           +19.3 ps           0
hold slack, FF              +9.6 ps            +7.3 ps            0
clock slew at TT            87.2 ps            45.1 ps            60 ps
clock skew                  37 ps              28 ps
clock latency, SS           252 ps             231 ps
port skew                   16 ps              18 ps              30 ps (5%)
IR drop                     0.88 %             0.88 %             1.0 %
power (workload)            29.5 mW            29.4 mW            (22.2 mW in the SRAMs)
router violations, DRC      0, 0               0, 0
placed cells                24,317             24,255
utilization                 49.3 %             49.2 %             45 % target
lines, branches covered     100 %, 100 %       100 %, 100 %       90 %
mutants caught              96.7 %, 100 %      100 %, 100 %       85 %, 70 %
==========================  =================  =================  ===============

Utilization stays above the plan's 45%, with 4,636 hold buffers, and is listed in ``signoff/pending``. IR drop and
power rest on the SRAM's typical-only view and the 2.5 mW a macro that the specification assumes, so they are
estimates. The DRC deck ran on 36 of the die's 153 windows, as sign-off chooses, and 11,382 markers in 13 rules
that stock blocks break too were not judged.
