source flow/slice/slice.sdc

# Setup uncertainty that no path meets
set_clock_uncertainty -setup 800 [all_clocks]
