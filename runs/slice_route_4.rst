Slice scan enable after routing
===============================

Slice route 7 passed every sign-off check but one: after routing, 42 SE pins of the child operand queue saw
0.379 ns of slew at SS (0.385 ns at FF) against 0.32 ns. Three attempts had missed it (no margin, ``SLEW_MARGIN``
20, wires cut at 100 um, in slice routes 5 to 7).

Cause
-----

At the tree stage the enable's net under the queue had 67 loads, with a second buffer below it. The timing repair
after global routing removed that buffer and left all 104 pins on one BUFx10 (``place2047``), because the flow timed
``scan_en`` against the 943 ps functional period and the removal helped setup at a clock gate's SE pin. The routed
wire's resistance then slowed the far pins. No sign-off mode times that path at the functional period: ``func``
holds the enable at 0 and ``shift`` times it at 10 ns.

Fix
---

``flow/slice/scan_enable.tcl`` runs in the tree stage's hook, after the chains are put in order. It follows the
enable from its port through buffers, splits every net with more than 24 loads into groups by location, and drives
each group from a BUFx4 at its centre (185 buffers on 77 nets in this run). The flow's own constraints then stop
timing the enable's setup (``set_false_path -setup -from [get_ports scan_en]``). This exception lives only in the
flow's SDC after the tree. Sign-off's SDC has no such line, and its ``shift`` mode times the enable's setup at
10 ns, which passed (+4.645 ns at SS).

Result
------

Slice route 8 ran the tree stage to GDS at 4 threads on the synthesis, floorplan and placement of slice route 7,
with the flow of commit b1de1c5. Its results were then put in ``build/slice`` and its abstract written again, one
corner to a session. The abstract's LEF is the same as before, line for line. The whole sign-off run
(``signoff run signoff/slice.toml --record``) gave ``SIGNOFF PASS slice-base``, 28 checks passed, once the stale
``slice:electrical`` row had left ``signoff/pending`` (the first run failed on that row alone).

===================================  =======================  =======================
figure                               slice route 7            slice route 8
===================================  =======================  =======================
worst slew, SS / TT / FF, ns         0.379 / 0.372 / 0.385    0.281 / 0.271 / 0.281
setup, func, SS / TT / FF, ps        +16.6 / +229.1 / +296.3  +18.7 / +234.1 / +299.4
setup, shift, SS, ns                 +4.637                   +4.645
hold, SS / TT / FF, ps (both modes)  +17.8 / +8.3 / +1.4      +19.6 / +8.4 / +1.9
clock skew / clock slew at TT, ps    66.7 / 49.8              66.0 / 47.3
port skew at SS, ps                  35.3                     34.5
utilization                          45.0%                    45.2%
cell area, um2                       3,095.5                  3,113.5
hold buffers                         652                      643
IR drop                              0.48%                    0.48%
DRC                                  0                        0
===================================  =======================  =======================

The worst slew is now on a clock gate's enable, not on the scan enable. Utilization rose by the new buffers' area
and stays within one point of 45%. Port skew is 34.5 ps against sign-off's 47.2 ps, but still over the plan's 25 ps.

Not checked
-----------

- The enable's shift-mode hold at its SE pins. Sign-off holds ``scan_en`` at 1 in ``shift``, so those pins are not
  timed there. The flow's own timing of them, with the same extraction, gave +14.4 ps (slice route 7: +7.3 ps).
- The slice was not rebuilt from synthesis at 8 threads, as ``make signoff`` does. Its placement is slice route
  7's.
