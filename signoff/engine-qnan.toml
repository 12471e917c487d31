# The qnan revision changes only the slices, so the top keeps the base's scan settings and layout. It is judged
# from the patched copy under build/eco/qnan/tree with -D slice=qnan, on the qnan slice's views, and its GDS is
# the base top's with the qnan slice merged in.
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

[frozen]
start = "build/engine/base/final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the revision changes only what lies inside the slices, whose pins and outline the slice ECO keeps, so the top's database is the base's as it stands"
