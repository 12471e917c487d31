# SUPPLIES
# Repair buffers come after the power grid, so their supply pins are joined here.
global_connect
