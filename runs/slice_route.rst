Slice clock tree and routing
============================

Two runs took the slice from placement to GDS. Both disconnected the four SRAM clock pins before clock-tree
synthesis and joined each to a copy of its nearest ungated leaf buffer after it, with the clock wires estimated on
M5. Timing was repaired on the built tree after the SDC was read again.

Run 1 used a hold margin of 10 ps. It ended at +16.0 ps setup (SS) and +3.7 ps hold (FF) after detailed routing,
with 3,509 hold buffers. Hold lost about 5 ps between global and detailed routing. Flat timing at the top can read
4 to 6 ps worse inside a block, so run 2 used 15 ps.

=====================  ===========  =========  ========  ============  ============
stage (run 2)          setup (SS)   hold (FF)  cells     hold buffers  utilization
=====================  ===========  =========  ========  ============  ============
after clock tree       +3.3 ps      +14.7 ps   24,011    4,407         49.1 %
after global route     +3.4 ps      +14.6 ps   24,317    4,693         49.3 %
after detailed route   +12.7 ps     +9.6 ps    24,317    4,693         49.3 %
=====================  ===========  =========  ========  ============  ============

All TNS were 0. Global routing used 17% of the resources with no overflow, and the detailed router ended with 0
violations after 5 iterations (wire length 139,830 um, nothing above M6). The clock reaches the flops at 239 to 280
ps (SS, late) with 41 ps of skew, and 120 to 153 ps (FF, early) with 33 ps. Port registers lie -13 to +12 ps (SS)
and -4 to +16 ps (FF) from the mean arrival, inside the 25 ps target. SRAM clocks arrive 18 to 20 ps after the flop
mean.

Two results are open. The 4,693 hold buffers are three times the plan's 1,480, mostly on scan shift paths stitched by
location across gated branches and on the slice inputs. They take utilization from 44.5% at placement to 49.3%,
above the 45% target. These figures rest on OpenRCX and the SRAM's typical-only view with a 10% derate.
