# SLICE VIEWS FOR THE TOP
# Each corner is written in a session of its own. With several corners loaded, every view gets
# the slow clock-to-output, which hides hold misses at the top.
set corner $::env(ENGINE_SLICE_CORNER)
set views $::env(ENGINE_SLICE_VIEWS)
file mkdir $views
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ENGINE_SLICE_DB)

# write_timing_model counts the clock port's driving cell into every arc, so the slice's
# set_driving_cell is dropped here.
proc ::set_driving_cell {args} {}
read_sdc $::env(ENGINE_SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name reduction_slice_$corner $views/reduction_slice_$corner.lib
# The LEF comes last, so that make sees the views as complete only once every corner is written.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/reduction_slice.lef
}
