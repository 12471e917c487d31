# The qnan revision changes only the slices, so the top keeps the base's scan settings and layout. It is judged
# from the patched copy under build/eco/qnan/tree with -D slice=qnan, on the qnan slice's views, and its GDS is
# the base top's with the qnan slice merged in.
#
# There is no [frozen] table. The revision's database is a byte copy of build/engine/base/final.odb (the qnan
# slice's LEF equals the base slice's), and sign-off stops a frozen check whose start is the final layout itself.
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
