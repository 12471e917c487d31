# TIMING ECO ON THE ROUTED TOP
# The last setup and hold misses are repaired on the routed and filled database, with the
# extracted parasitics, and only the nets that the repair touched are routed again. The result is
# written as the fill stage of the eco variant, whose final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENGINE_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ENGINE_ECO_SOURCE)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# STATE BEFORE
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# REPAIR
# Setup with scan_en held at 0, as in func, then hold in both modes. The input ports' hold misses
# need 20 to 30 ps at FF within about 80 ps of setup slack at SS. A delay cell gives 42 ps at FF
# for 106 ps at SS, so only buffers are used here, in small steps.
# Buffer removal is skipped: on this database it crashed the repair (a segmentation fault in
# UnbufferMove).
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
repair_design

# PLACEMENT
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES TO REDO
# Nets of new, resized and moved cells, and of the cells within 2 um of them: a routed database's
# detailed routing stopped with DRT-1231 (a pin without an access point) on a neighbour of a new
# hold buffer whose net had kept its wires.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set grid {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set halo [expr {2 * $dbu}]
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $halo) / $bin - 1}]
  set x1 [expr {([$box xMax] + $halo) / $bin}]
  set y0 [expr {([$box yMin] - $halo) / $bin - 1}]
  set y1 [expr {([$box yMax] + $halo) / $bin}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      if {![dict exists $grid "$x,$y"]} {
        continue
      }
      foreach near [dict get $grid "$x,$y"] {
        if {[[$near getMaster] isBlock]} {
          continue
        }
        foreach iterm [$near getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 "ECO changed or added $changed cells; [dict size $nets] nets near them are routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
