source $::env(ENGINE_LIB_DIR)/engine_scan.tcl

# Synchronizer stages stay plain flops, so that no chain can end on a first stage.
swap_engine_scan_flops scan_en {(^|\.)u_sync_}
