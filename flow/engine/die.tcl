# DIE FROM THE SLICE
# Four columns of slices with three channels between them, a strip on either side, two rows of
# slices with the spine between them, and the core margin all round. Sizes are rounded up to
# whole sites and rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reduction_slice"} {
    set slice_master [$inst getMaster]
    break
  }
}
if {$slice_master eq ""} {
  utl::error FLW 931 "no reduction_slice in the netlist"
}
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_width [expr {2 * $::env(ENGINE_STRIP) + 4 * $slice_width + 3 * $::env(ENGINE_CHANNEL)}]
set core_height [expr {2 * $slice_height + $::env(ENGINE_SPINE)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set margin $::env(ENGINE_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
utl::info FLW 932 "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
