[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the slice's four chains are stitched after placement"

# The ECO starts from the routed base and adds no flop, so the clock tree stays with the pins and outline.
[frozen]
start = "build/slice/base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "qnan changes only the output select of the last adder stage, as an ECO on the routed base"

[[goal]]
figure = "cells_moved_percent"
value = "100.0 * cells_moved / placed_cells"
max = 2.0
