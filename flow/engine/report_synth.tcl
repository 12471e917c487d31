# TOP'S OWN NETLIST
# Cells and area of the top alone, with the slices counted apart as macros.
read_db $::env(RESULTS_DIR)/1_synth.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set flops 0
set area 0.0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set report [open $::env(REPORTS_DIR)/engine_synth_cells.txt w]
foreach {name value} [list top_cells $cells top_flops $flops top_cell_area_um2 [format %.1f $area] slices $macros] {
  puts "figure $name $value"
  puts $report "$name $value"
}
close $report
