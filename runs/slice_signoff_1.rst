Slice sign-off, first whole run
===============================

``signoff run signoff/slice.toml -j 6 --record`` on the routed slice of commit b644d8e (run 2 of the slice route).
Every check ran. 26 passed, ``clocks`` failed, and ``record`` wrote the first row set of ``runs/signoff.csv``.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 491 s
           fail slew/func/TT: 87.226 ps (at most 60), g_child_operand[0].value[49]$_DFF_P_/CLK; 11 of 3684 pins over
           fail slew/shift/TT: 87.226 ps (at most 60), g_child_operand[0].value[49]$_DFF_P_/CLK; 11 of 3684 pins over
   PASS  mutants      2 of 2 items passed
           note: survivor 22 (all): rtl/fp_add_lane.sv:212: u_adder_3.u_wide.limit_2[6] inverted ...
   SIGNOFF FAIL slice-base (not signed off): 26 passed; failed: clocks

==========================  =================  ===============
figure                      value              limit
==========================  =================  ===============
setup slack, SS             +19.2 ps           0
hold slack, FF              +9.6 ps            0
clock skew                  37 ps
port skew                   16 ps              30 ps (5%)
clock slew at TT            87.2 ps            60 ps
IR drop                     0.88 %             1.0 %
power (workload)            29.5 mW            (22.2 mW in the SRAMs)
router violations, DRC      0, 0
placed cells                24,317
utilization                 49.3 %             45 % target
lines, branches covered     100 %, 100 %       90 %
mutants caught              96.7 %, 100 %      85 %, 70 %
==========================  =================  ===============

An earlier whole run at 18:02 read the database of route run 1, which was replaced while it ran, and passed
``clocks``. Its figures are not used. The slew fault lies on the clock-gate branch of the child operand queue, which
drives too many flops for one leaf buffer. The next slice run gives that branch a stronger leaf driver or splits it,
and the run is repeated. IR drop and power rest on the SRAM's typical-only view and the 2.5 mW a macro that the
specification assumes, so they are estimates.
