# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)

# SETUP
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# HOLD
# The builder's tree spreads the top's flops over 590 to 750 ps at SS, and a few port registers
# reach 920 ps. Full hold repair ran out of buffers after 13,500, so it is capped here at a tenth
# of the cells, and what it leaves stands as an open item.
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  utl::warn FLW 972 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
