# The yield revision is judged from the patched copy under build/eco/yield/tree, where designs/engine.json names
# the revision's RTL. Its layout is the routed base with the ECO applied.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains of the top are stitched after placement"

# The scan ports keep the shift mode's budget in func too, where scan_en holds them still
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The ECO adds the four low-credit flags and the pick's new gates to the routed base and removes the gates that
# they replace, so placement and logic are not kept. The flags join the clock leaf of their counters.
[frozen]
start = "build/engine/base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_credits.low*"]
reason = "the four added flags are new sinks of an existing clock leaf"

# The ECO may resize and move base cells on the nets of its new cells, at most 2% of the base's placed cells
[[goal]]
figure = "cells_moved_percent"
value = "100.0 * cells_moved / placed_cells"
max = 2.0
