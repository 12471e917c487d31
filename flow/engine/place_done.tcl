# SETUP REPAIR
# The stock placement step sizes for slew and load only, which left the host-write FIFO's read
# -316 ps short in func mode. Setup is repaired here with scan_en held at 0, as in func, since
# its shift paths are timed at 10 ns and get their hold repair after the tree.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
detailed_placement

# SUPPLIES
# Repair buffers come after the power grid, so their supply pins are joined here.
global_connect
