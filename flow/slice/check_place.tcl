source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SLICE_LIB_DIR)/checks.tcl

# DESIGN
set database [expr {[info exists ::env(SLICE_CHECK_DB)] ? $::env(SLICE_CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set constraints [expr {[info exists ::env(SLICE_CHECK_SDC)] ? $::env(SLICE_CHECK_SDC) : $::env(SLICE_SDC)}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
puts "Checking $database against $constraints"

# CONSTRAINTS AS COMMITTED
set failures 0
proc report_item {name problems} {
  if {[llength $problems] == 0} {
    puts "pass $name"
    return
  }
  puts "FAIL $name: [llength $problems]"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  incr ::failures
}

if {[catch {read_sdc_strict $constraints} unmatched]} {
  report_item "constraints read" [list $unmatched]
} else {
  report_item "constraints that match nothing" $unmatched
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_item "timing setup" [timing_setup_problems]

# MACROS AND PLACEMENT
report_item "macros" [macro_problems]
if {[catch {check_placement -verbose} message]} {
  report_item "standard cell placement" [list $message]
} else {
  report_item "standard cell placement" {}
}

# SUPPLIES
report_item "supplies" [supply_problems {VDD VSS}]

# FIGURES
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "figure cells %d" $cells]
puts [format "figure cell_area_um2 %.1f" $area]
puts [format "figure slvt_pct %.1f" $slvt_share]
foreach corner $::env(CORNERS) {
  puts [format "figure setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "figure setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts [format "figure hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
if {$slvt_share > 25.0} {
  report_item "SLVT share" [list [format "%.1f%% of %d cells" $slvt_share $cells]]
}

if {$failures} {
  puts "FAIL: $failures checks"
  exit 1
}
puts "PASS"
