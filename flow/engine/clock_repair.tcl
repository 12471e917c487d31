# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)

# REPAIR
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
