source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND PARASITICS
set stage $::env(SLICE_REPORT_STAGE)
switch $stage {
  cts {
    load_design 4_cts.odb 4_cts.sdc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    load_design 5_1_grt.odb 5_1_grt.sdc
    estimate_parasitics -global_routing
  }
  final {
    load_design 6_final.odb 6_final.sdc
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  default {
    utl::error FLW 951 "unknown report stage $stage"
  }
}
set_propagated_clock [all_clocks]
puts "Slice figures at $stage"

# CELLS AND UTILIZATION
# Utilization counts cells, taps and SRAMs over the core, as the floorplan does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "CORE"} {
    incr cells
  }
  if {[string match hold* [$inst getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "figure cells %d" $cells]
puts [format "figure hold_buffers %d" $buffers]
puts [format "figure utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]

# SLACK
foreach corner $::env(CORNERS) {
  puts [format "figure setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts [format "figure setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts [format "figure hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts [format "figure hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# CLOCK ARRIVALS
# Late arrivals come from the slow corner and early ones from the fast corner, derates included.
# scan_en reaches every flop, so port registers are those of the other ports.
set port_flops {}
foreach port [get_ports -filter "direction==input"] {
  if {[get_full_name $port] ni {clk scan_en}} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
}

set flops {}
set ports {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  if {[string match *DF* $master]} {
    lappend flops $arrivals
    if {[dict exists $port_flops [get_full_name $cell]]} {
      lappend ports $arrivals
    }
  } elseif {$master eq "fakeram_256x64"} {
    lappend srams [list [get_full_name $pin] {*}$arrivals]
  }
}
puts "flops [llength $flops], port registers [llength $ports], SRAM clock pins [llength $srams]"

foreach {side index} {slow_late 0 fast_early 1} {
  set times [lmap arrival $flops {lindex $arrival $index}]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "figure flop_insertion_%s_ps %.1f %.1f %.1f" $side $least $mean $most]
  puts [format "figure flop_skew_%s_ps %.1f" $side [expr {$most - $least}]]

  set offsets [lmap arrival $ports {expr {[lindex $arrival $index] - $mean}}]
  puts [format "figure port_register_offset_%s_ps %.1f %.1f" $side \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  foreach sram $srams {
    puts [format "figure sram_offset_%s_ps %s %.1f" $side [lindex $sram 0] [expr {[lindex $sram [expr {$index + 1}]] - $mean}]]
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner slow
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
