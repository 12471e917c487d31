source flow/slice/slice.sdc

# A command that does not exist, so the session stops
set_clock_uncertainity -setup 28 [all_clocks]
