# TIMING ECO ON THE ROUTED TOP
# The last setup and hold misses are repaired on the routed and filled database, with the
# extracted parasitics, and only the nets that the repair touched are routed again. The result is
# written as the fill stage of the eco variant, whose final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENGINE_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# The extraction is read before the SDC: the port budgets take the register nearest the mean clock
# arrival as it stands when the SDC is read, and without wires that register was about 20 ps early.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ENGINE_ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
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

# SCAN ENABLE CLUSTERS
# The repair on the global routes holds scan_en at 0, so the resizer leaves its nets alone, and
# after routing 600 SE pins on about 20 of them were slower than 0.32 ns. Every enable net with
# more than 24 loads is split by location into groups of at most 24, each driven by a buffer at its
# centre, as in the slice.
proc split_loads {loads parts} {
  if {$parts == 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $loads] * $first_parts / $parts}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_loads [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set enable_added 0
foreach net $enable_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] <= 24} {
    continue
  }
  foreach cluster [split_loads $loads [expr {([llength $loads] + 23) / 24}]] {
    incr enable_added
    set buffer [odb::dbInst_create $block $enable_buffer eco_scan_enable_buffer_$enable_added]
    set output [odb::dbNet_create $block eco_scan_enable_net_$enable_added]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster] - [$enable_buffer getWidth] / 2}] \
      [expr {$sum_y / [llength $cluster] - [$enable_buffer getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
utl::info FLW 993 "Scan enable: $enable_added cluster buffers on [llength $enable_nets] nets."

# REPAIR
# Setup with scan_en held at 0, as in func, then hold in both modes. Nets that the repair creates
# have no wire parasitics until they are routed, so setup is repaired by sizing alone and hold by
# buffers beside their loads. repair_design is left out: in ECO attempt 4 its buffers drove up to
# 360 um of unestimated wire and cost 170 ps of setup once routed.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]

# Input budgets count from the mean arrival, which the extracted tree moves by a few ps, so input
# misses are delayed at their registers first, as in the tree stage. Sign-off measures a budget from
# the register nearest the mean, which stood up to 10 ps from the flow's mean in engine route 9, so
# inputs get a margin of their own.
source $::env(ENGINE_FLOW_DIR)/input_hold.tcl
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_input_hold $::env(ENGINE_ECO_INPUT_HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose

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
# Only the nets of new, resized and moved cells. ECO attempt 4 also rerouted every net within
# reach of them, 47,146 nets, for a DRT-1231 stop on a neighbour's pin. Here a stop on a pin
# reroutes that pin's cell instead, and detailed routing runs again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $nets
utl::info FLW 990 "ECO changed or added $changed cells; their [dict size $nets] nets are routed again."

global_route -end_incremental
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  set again {}
  foreach token [regexp -all -inline {[^\s'"]+/[^\s'",]+} $message] {
    set inst [$block findInst [file dirname $token]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set again [$net getName] $net
      }
    }
  }
  if {$attempt == 3 || [dict size $again] == 0} {
    utl::error FLW 991 "ECO routing stopped: $message"
  }
  utl::warn FLW 992 "ECO routing stopped on [dict keys $again]; their wires are removed and routing runs again."
  destroy_wires $again
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
