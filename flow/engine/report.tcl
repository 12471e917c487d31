source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN AND PARASITICS
# Figures are taken in func mode, since the flow's own constraints leave scan_en free.
set stage $::env(ENGINE_REPORT_STAGE)
set databases {place 3_place.odb cts 4_cts.odb grt 5_1_grt.odb final 6_final.odb}
if {![dict exists $databases $stage]} {
  utl::error FLW 961 "unknown report stage $stage"
}
read_db $::env(RESULTS_DIR)/[dict get $databases $stage]
# The parasitics are loaded before the SDC: the port budgets take the register nearest the mean
# clock arrival as it stands when the SDC is read, and without wires that register was about 20 ps
# early (make signoff 3's global-route report read hold at FF 13 ps worse than the stage had it).
source $::env(LAYER_PARASITICS_FILE)
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  final {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}
set ::env(SIGNOFF_MODE) func
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENGINE_SDC)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
puts "Engine figures at $stage, func mode"

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]] || [string match *_input_hold_* [$inst getName]]} {
    incr buffers
  }
}
puts [format "figure cells %d" $cells]
puts [format "figure cell_area_um2 %.1f" $area]
puts [format "figure slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts [format "figure hold_buffers %d" $buffers]

# SLACK
foreach corner $::env(CORNERS) {
  puts [format "figure setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "figure setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts [format "figure hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts [format "figure hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# CLOCK ARRIVALS
# Late arrivals from the slow corner and early ones from the fast corner. Slice clock pins are
# given as offsets from the mean arrival at the top's flops.
if {$stage ne "place"} {
  set flops {}
  set slices {}
  foreach pin [all_registers -clock_pins] {
    lappend flops [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == reduction_slice"] -filter "name == clk"] {
    lappend slices [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach {side index} {slow_late 0 fast_early 1} {
    set times [lmap arrival $flops {lindex $arrival $index}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "figure flop_insertion_%s_ps %.1f %.1f %.1f" $side $least $mean $most]
    puts [format "figure flop_skew_%s_ps %.1f" $side [expr {$most - $least}]]
    foreach slice $slices {
      puts [format "figure slice_clock_offset_%s_ps %s %.1f" $side [lindex $slice 0] \
        [expr {[lindex $slice [expr {$index + 1}]] - $mean}]]
    }
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -corner slow
report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
