source $::env(SLICE_LIB_DIR)/scan.tcl

swap_scan_flops scan_en
