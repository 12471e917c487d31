source $::env(SLICE_LIB_DIR)/scan.tcl

# Each chain runs from scan_in[i] to scan_out[i]. SDFHx1 has only QN, so every stage inverts the
# shifted data and a pattern flushed through a chain comes out inverted when its length is odd.
stitch_scan_chains $::env(SLICE_SCAN_CHAINS) $::env(SLICE_SCAN_MAX_LENGTH) "scan_in\[%d\]" "scan_out\[%d\]" BUFx4_ASAP7_75t_L
