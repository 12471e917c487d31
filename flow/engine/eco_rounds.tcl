# TIMING ECO ON THE ROUTED TOP
# The last setup, hold and slew misses are repaired on the routed and filled database, with the
# extracted parasitics, and only the nets that the repair touched are routed again. The repair runs
# in two rounds: the second reads the first's own extraction, so that it sees the new nets' wires,
# which the first could not. The result is written as the fill stage of the eco variant, whose
# final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A run may start after round 1 or round 2 (ENGINE_ECO_RESUME_ROUND, 2 if unset) from the database
# that an earlier run of this script saved after that round: ENGINE_ECO_RESUME names its folder,
# which holds eco_round_N.odb and eco_round_N.spef. make signoff leaves it empty and runs every round.
set resume [expr {[info exists ::env(ENGINE_ECO_RESUME)] && $::env(ENGINE_ECO_RESUME) ne ""}]
set resume_round 0
if {$resume} {
  set resume_round 2
  if {[info exists ::env(ENGINE_ECO_RESUME_ROUND)] && $::env(ENGINE_ECO_RESUME_ROUND) ne ""} {
    set resume_round $::env(ENGINE_ECO_RESUME_ROUND)
  }
  if {$resume_round ni {1 2}} {
    utl::error FLW 981 "ENGINE_ECO_RESUME_ROUND is $resume_round; a run resumes after round 1 or 2."
  }
  read_db $::env(ENGINE_ECO_RESUME)/eco_round_$resume_round.odb
} else {
  read_db $::env(ENGINE_ECO_SOURCE)/6_final.odb
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl

# The extraction is read before the SDC: the port budgets take the register nearest the mean clock
# arrival as it stands when the SDC is read, and without wires that register was about 20 ps early.
foreach corner $::env(CORNERS) {
  if {$resume} {
    read_spef -corner $corner $::env(ENGINE_ECO_RESUME)/eco_round_$resume_round.spef
  } else {
    read_spef -corner $corner $::env(ENGINE_ECO_SOURCE)/6_final.spef
  }
}
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# STATE BEFORE
set block [ord::get_db_block]
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
set before [cell_state]

remove_fillers
# A round that routes every net anew (ENGINE_ECO_FULL_ROUTE_ROUND) has a full global route of its own,
# so only the other rounds keep the incremental one.
proc full_route_round {round} {
  return [expr {$round == $::env(ENGINE_ECO_FULL_ROUTE_ROUND)}]
}
if {![full_route_round 1]} {
  global_route -start_incremental
}

# SCAN ENABLE CLUSTERS
# The repair on the global routes holds scan_en at 0, so the resizer leaves its nets alone, and
# after routing 600 SE pins on about 20 of them were slower than 0.32 ns. An enable net with more
# than 24 loads and a pin over the slew target is split by location into groups of at most 24, each
# driven by a buffer at its centre, as in the slice. Attempt 8 split every enable net over 24
# loads: 802 buffers on engine route 10, where 19 nets were over the target, and its detailed
# routing stopped twice on DRT-1231 at scan inputs beside one of their nets, then stalled at 4,331
# violations in the blocks where they had been added.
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

if {!$resume} {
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
  set enable_over 0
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
    set worst 0.0
    foreach load $loads {
      set iterm [lindex $load 0]
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::env(ENGINE_ECO_SLEW_TARGET)} {
      continue
    }
    incr enable_over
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
  utl::info FLW 993 "Scan enable: $enable_over of [llength $enable_nets] nets over the slew target,\
    $enable_added cluster buffers."
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# PORT REGISTER CLOCKS
# Sign-off holds the registers on port paths within 5% of the period of their mean clock arrival at
# every corner. Chains are restitched so that each runs from its latest leaf to its earliest, so the
# register before a scan output sits on an early leaf, and on engine route 10 one of them
# (u_scheduler.request_push_chunk[14], chain 42) stood 48.7 ps ahead of the mean against 47.15 ps.
# Registers of clk on paths from or to the ports (the system, scan and control ports but the
# clocks, the reset and the scan and test enables) are read here at SS; any more than
# ENGINE_ECO_PORT_EARLY_PS ahead of their mean gets a buffer of its own on its clock pin, as the
# closing guide's useful-skew step does, one leaf load at a time.
proc port_registers {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|fclk|rst_n|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000 \
      -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  set clocked {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk] < 0} {
      continue
    }
    lappend clocked $pin
  }
  return $clocked
}
if {!$resume} {
  set clock_pins [port_registers]
  set total 0.0
  foreach pin $clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $clock_pins]}]
  set delayed 0
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $mean - $::env(ENGINE_ECO_PORT_EARLY_PS)} {
      lassign [pin_location $pin] x y
      incr delayed
      utl::info FLW 989 "Port register clock [get_full_name $pin] at [format %.1f $arrival] ps, mean\
        [format %.1f $mean] ps: delayed by a buffer."
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
        -buffer_name eco_port_clock_buffer_$delayed -net_name eco_port_clock_net_$delayed
    }
  }
  utl::info FLW 988 "Port register clocks: [llength $clock_pins] registers of clk, mean [format %.1f $mean] ps\
    at SS, $delayed delayed."
}

# SLEW
# After ECO attempt 5 on engine route 9, 154 pins were over the 0.32 ns slew limit at SS, all on
# two-pin nets of 100 to 370 um: BUFx3 repeaters on M2 along the north and south edges, and
# INVx2 or BUFx2 drivers of slice inputs along the spine. The placement estimate put the worst at
# 0.306 ns and the extraction at 0.546 ns. A two-pin net over the target gets a buffer every
# 150 um along the line from driver to load. Other nets get a larger driver within its family.
# ECO attempt 6 sized 406 drivers in place, which moved them onto their neighbours' wires, and its
# detailed routing had 19,114 violations after the first pass (12,673 in attempt 5). New buffers
# go where the fillers were and move nothing, so they come first.
proc cell_family {name} {
  if {[regexp {^([A-Z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(SL|L|R)$} $name -> family]} {
    return $family
  }
  return ""
}
proc usable {name} {
  if {[regexp {^SDFHx[234]_} $name]} {
    return 1
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc larger_cells {name} {
  set family [cell_family $name]
  if {$family eq ""} {
    return {}
  }
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set same {}
  set faster {}
  foreach cell [get_lib_cells */${family}x*] {
    set candidate [get_name $cell]
    if {[cell_family $candidate] ne $family || ![usable $candidate]} {
      continue
    }
    set candidate_area [get_property $cell area]
    regexp {_ASAP7_75t_(SL|L|R)$} $candidate -> candidate_flavor
    if {$candidate_area <= $area} {
      continue
    }
    if {$candidate_flavor eq $flavor} {
      dict set same $candidate $candidate_area
    } elseif {$candidate_flavor eq "SL"} {
      dict set faster $candidate $candidate_area
    }
  }
  set order {}
  foreach group [list $same $faster] {
    foreach {candidate candidate_area} [lsort -real -index 1 -stride 2 $group] {
      if {[lsearch $order $candidate] < 0} {
        lappend order $candidate
      }
    }
  }
  return $order
}
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set split_nets {}
proc size_for_slew {target} {
  set over {}
  foreach net [get_nets *] {
    if {[net_slew $net] > $target} {
      lappend over $net
    }
  }
  set sized 0
  set buffered 0
  set crossing 0
  set short {}
  foreach net $over {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      lappend short [get_full_name $net]
      continue
    }
    # A split net keeps its old extracted wire until the next extraction, so it is left alone
    # until then
    if {[dict exists $::split_nets [get_full_name $net]]} {
      continue
    }
    set added [buffer_long_net $net]
    if {$added > 0} {
      dict set ::split_nets [get_full_name $net] 1
      incr buffered $added
      continue
    }
    if {$added < 0} {
      incr crossing
    }
    set inst [get_cells -of_objects $drivers]
    set master [get_property $inst ref_name]
    set best $master
    foreach candidate [larger_cells $master] {
      replace_cell $inst $candidate
      set best $candidate
      if {[net_slew $net] <= $target} {
        break
      }
    }
    if {$best ne $master} {
      incr sized
    }
    if {[net_slew $net] > $target} {
      lappend short "[get_full_name $net] ([format %.0f [net_slew $net]] ps)"
    }
  }
  set report [open $::env(REPORTS_DIR)/eco_slew_[incr ::slew_pass].txt w]
  puts $report [join $short \n]
  close $report
  utl::info FLW 994 "Slew: [llength $over] nets over $target ps at SS, [dict size $::split_nets] split by\
    $buffered buffers, $sized drivers sized up ($crossing of them across a slice),\
    [llength $short] nets left over."
  return [llength $short]
}

proc over_slice {x y} {
  if {![info exists ::slice_boxes]} {
    set ::slice_boxes {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $dbu}
        }]
      }
    }
  }
  foreach box $::slice_boxes {
    lassign $box left bottom right top
    if {$x > $left + 1 && $x < $right - 1 && $y > $bottom + 1 && $y < $top - 1} {
      return 1
    }
  }
  return 0
}
proc spine_band {} {
  over_slice 0 0
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bottom 0.0
  set top 1e9
  foreach box $::slice_boxes {
    lassign $box left lower right upper
    if {$upper < $middle} {
      set bottom [expr {max($bottom, $upper)}]
    } else {
      set top [expr {min($top, $lower)}]
    }
  }
  return [list $bottom $top]
}
proc detour_locations {x0 y0 x1 y1} {
  lassign [spine_band] bottom top
  if {$y0 > $bottom && $y0 < $top} {
    set ys $y0
  } elseif {$y1 > $bottom && $y1 < $top} {
    set ys $y1
  } elseif {$y0 >= $top} {
    set ys [expr {$top - 3.0}]
  } else {
    set ys [expr {$bottom + 3.0}]
  }
  set corners [list [list $x0 $y0] [list $x0 $ys] [list $x1 $ys] [list $x1 $y1]]
  set points {}
  for {set leg 0} {$leg < 3} {incr leg} {
    lassign [lindex $corners $leg] ax ay
    lassign [lindex $corners [expr {$leg + 1}]] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set parts [expr {max(1, int(ceil($length / 150.0)))}]
    for {set index 1} {$index < $parts} {incr index} {
      lappend points [list [expr {$ax + ($bx - $ax) * $index / double($parts)}] \
        [expr {$ay + ($by - $ay) * $index / double($parts)}]]
    }
    # each corner, where the leg that ends there is longer than 5 um
    if {$leg < 2 && $length > 5.0} {
      lappend points [list $bx $by]
    }
  }
  foreach point $points {
    if {[over_slice {*}$point]} {
      return {}
    }
  }
  # insert_buffer goes from the load back to the driver
  return [lreverse $points]
}
proc buffer_long_net {net} {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    return 0
  }
  lassign [pin_location $drivers] x0 y0
  lassign [pin_location $loads] x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 150.0)) - 1)}]
  set locations {}
  set across 0
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    if {[over_slice $x $y]} {
      set across 1
      break
    }
    lappend locations [list $x $y]
  }
  # A net whose line crosses a slice has no row there for its buffer. In attempt 8 the east strip's
  # repeaters to the channel between slices 2 and 3 ran 180 um along the die's 1 um margin, which
  # only M4 and M6 cross, and read 0.37 to 0.49 ns at SS with BUFx24 drivers. Such a net is
  # buffered along the way round instead: from the driver straight to the spine, along the spine,
  # and straight to the load, since the strips, channels and spine all have rows. The corners
  # take a buffer each, and a leg longer than 150 um gets more.
  if {$across} {
    set locations [detour_locations $x0 $y0 $x1 $y1]
    if {![llength $locations]} {
      return -1
    }
    set count [llength $locations]
  }
  set load $loads
  foreach location $locations {
    set name eco_slew_buffer_[incr ::slew_buffers]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $load] -location $location \
      -buffer_name $name -net_name eco_slew_net_$::slew_buffers
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  }
  return $count
}

# CLOCK-GATE ENABLES
# ECO attempt 5 on engine route 9 left 7 setup misses at SS on the host operand buffer's gate clones,
# whose enable net ran from one BUFx16f to six ENA pins with 62 ps of wire delay and a 0.19 ns
# slew there, against a setup time of 94 ps. Each enable net of a gate with a setup miss gets a
# buffer beside each group of at most three of its loads.
proc split_gate_enables {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    if {[$enable getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::find_pin "[$inst getName]/ENA"] slack_max]
    if {$slack < 0} {
      dict set nets [[$enable getNet] getName] [$enable getNet]
    }
  }
  set added 0
  dict for {name net} $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] < 4} {
      continue
    }
    foreach cluster [split_loads $loads [expr {([llength $loads] + 2) / 3}]] {
      incr added
      set inst [odb::dbInst_create $block $buffer eco_gate_enable_buffer_$added]
      set output [odb::dbNet_create $block eco_gate_enable_net_$added]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $cluster] - [$buffer getWidth] / 2}] \
        [expr {$sum_y / [llength $cluster] - [$buffer getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  utl::info FLW 995 "Clock-gate enables: [dict size $nets] nets with setup misses, $added buffers."
  return $added
}

# REPAIR
# Setup with scan_en held at 0, as in func, then hold in both modes. Nets that the repair creates
# have no wire parasitics until they are extracted, so setup is repaired by sizing alone and hold
# by buffers beside their loads. repair_design is left out: in ECO attempt 4 its buffers drove up
# to 360 um of unestimated wire and cost 170 ps of setup once routed. The scan flops' larger
# drives are freed, since a scan hop or a FIFO entry's SDFHx1 on a long wire had no other size.
source $::env(ENGINE_FLOW_DIR)/input_hold.tcl
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
proc repair_round {round} {
  size_for_slew $::env(ENGINE_ECO_SLEW_TARGET)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  split_gate_enables
  unset_case_analysis [get_ports scan_en]
  # Input budgets count from the mean arrival, which the extracted tree moves by a few ps, so input
  # misses are delayed at their registers first, as in the tree stage. Sign-off measures a budget
  # from the register nearest the mean, which stood up to 10 ps from the flow's mean in engine
  # route 9, so inputs get a margin of their own.
  repair_input_hold $::env(ENGINE_ECO_INPUT_HOLD_MARGIN)
  repair_timing -hold -hold_margin $::env(ENGINE_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
  size_for_slew $::env(ENGINE_ECO_SLEW_TARGET)
}

# PLACEMENT AND WIRES
# Only new and resized cells may move, and only the nets of new, resized and moved cells are
# routed again. ECO attempt 4 also rerouted every net within reach of them, 47,146 nets, for a
# DRT-1231 stop on a neighbour's pin. Here a stop on a pin reroutes that pin's cell's nets, read
# from the router's own report, and detailed routing runs again.
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc place_and_route {before round} {
  set block [ord::get_db_block]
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
  # Round 1 changes some 700 cells, and on engine route 10 its incremental routing stopped on
  # DRT-1231 in three runs (attempts 8 and 9 and attempt 5's script), each after about 45 minutes.
  # Round ENGINE_ECO_FULL_ROUTE_ROUND therefore routes every signal net anew.
  if {[full_route_round $round]} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  destroy_wires $nets
  utl::info FLW 990 "ECO round $round changed or added $changed cells; their [dict size $nets] nets are routed again."
  # With every wire removed, make signoff 4's round 1 stopped in the incremental global route after
  # 80 minutes on one thread (GRT-0232, congestion too high, 1,015 cells changed), where the flow's
  # own global route of the same placement, less those cells, ended with no overflow after 7 extra
  # iterations. Such a round therefore routes globally as the flow does, with its arguments.
  if {[full_route_round $round]} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware \
      -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
  } else {
    global_route -end_incremental
  }
  set drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
      break
    }
    # DRT-1231 names the pin in the log line before the error, not in the error itself. Old wires
    # next to a moved or new cell can cover every access point of a pin there. On engine route 10
    # removing only the pin's own cell's nets moved the stop to the next flop of the same row, so
    # the wires of every net on a cell within 5 um of that cell are removed, and detailed routing
    # runs again.
    set again {}
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text [read $log]
    close $log
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set name [file dirname $pin]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      set left [expr {[$box xMin] - $reach}]
      set bottom [expr {[$box yMin] - $reach}]
      set right [expr {[$box xMax] + $reach}]
      set top [expr {[$box yMax] + $reach}]
      foreach neighbour [$block getInsts] {
        set other [$neighbour getBBox]
        if {[$other xMax] < $left || [$other xMin] > $right || [$other yMax] < $bottom || [$other yMin] > $top} {
          continue
        }
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set again [$net getName] $net
          }
        }
      }
    }
    if {$attempt == 3 || [dict size $again] == 0} {
      utl::error FLW 991 "ECO routing stopped: $message"
    }
    # The router raises DRT-1231 when none of a pin's access points lies in the box of the worker
    # that routes its net. In attempts 8 and 9 on engine route 10 it stopped at the start of the
    # second search-and-repair pass on u_host_write.stage_chunk[0][1]/SI, a flop that the ECO had
    # not moved, and again there after the wires within 5 um had been removed. A stop therefore
    # removes every signal wire, and the ECO's placement is routed in full from the global routes,
    # as the flow's own detailed routing does.
    if {$attempt >= 1} {
      set again {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          dict set again [$net getName] $net
        }
      }
    }
    utl::warn FLW 992 "ECO routing stopped on pins of [llength [regexp -all -inline {DRT-1231} $text]] cells;\
      the wires of [dict size $again] nets around them are removed and routing runs again."
    destroy_wires $again
  }
}

# THRESHOLD VOLTAGE
# Round 2 of ECO attempt 10 repaired setup to +1.3 ps on its own extraction, but its 54 new slew
# buffers had no wires there, and the routed result read -13.3 ps at SS (u_host_buffer.lane_index[1]
# to the DMA words of columns 2 and 3). The kit's threshold voltages of a cell share its footprint
# and pin shapes, so swapping them changes no wire: the last round only swaps, on the wires that the
# extraction just read, with a margin, and is checked to have moved and added nothing. Attempt 11
# also split seven nets of many loads by location ahead of it (31 buffers, for the 18 slew pins of the
# dispatch lane's clock-gate clones), but that routing kept 174 violations for 60 passes.
# The faster twin of a cell: its SLVT cell of the same family and size, where the kit has one and it
# may be used. Sequential cells and clock gates keep theirs, since their clock-to-output feeds every
# path they launch, hold paths too.
proc faster_twin {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master] ||
      ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] ||
      [llength [get_lib_cells -quiet */$twin]] == 0 || ![usable $twin]} {
    return ""
  }
  return $twin
}

# Setup by swaps alone. repair_timing -sequence vt_swap, used in attempts 11 and 12 and in clean
# build 2, removed the detailed wires of the nets of each cell it changed (186 nets for 68 swaps on
# the routed slice, tests/eco_vt) and took cells of another family. Here each endpoint within the
# margin, worst first, has the combinational cells of its worst path tried one at a time with their
# faster twin through replace_cell, which keeps every wire; a swap stays only where the endpoint's
# slack grows. scan_en is held at 0, as in func.
proc vt_setup {margin passes} {
  set swapped {}
  set_case_analysis 0 [get_ports scan_en]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # A path object is gone once timing changes, so every path is read before the first swap. The
    # endpoint (a register pin or a port) and the instances stay valid across swaps.
    set work {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      lappend work [list [get_property $path endpoint] $cells]
    }
    set kept 0
    foreach item $work {
      lassign $item endpoint cells
      foreach cell $cells {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set twin [faster_twin $master]
        if {$twin eq "" || [dict exists $swapped $name]} {
          continue
        }
        set slack [get_property $endpoint slack_max]
        replace_cell $cell $twin
        if {[get_property $endpoint slack_max] > $slack} {
          dict set swapped $name $master
          incr kept
        } else {
          replace_cell $cell $master
        }
      }
    }
    utl::info FLW 984 "Threshold voltage pass $pass: [llength $work] endpoints within $margin ps, $kept\
      cells swapped, worst setup [format %.1f [sta::worst_slack -max]] ps (func)."
    if {$kept == 0} {
      break
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $swapped
}

proc vt_round {margin} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set hold_before [sta::worst_slack -min]
  vt_setup $margin 4
  # Every change must be a swap within its family, in place
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 986 "Threshold voltage round added $name."
    }
    lassign [dict get $before $name] master location
    if {[$inst getLocation] ne $location} {
      utl::error FLW 985 "Threshold voltage round moved $name."
    }
    set now [[$inst getMaster] getName]
    if {$now eq $master} {
      continue
    }
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $now {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
      utl::error FLW 980 "Threshold voltage round changed the family of $name, from $master to $now."
    }
    incr swapped
  }
  # A faster cell can break hold on a short path through it. Where hold is negative and worse than
  # before the round, each swapped cell with a pin that misses hold goes back to its old master.
  set hold_after [sta::worst_slack -min]
  if {$hold_after < 0 && $hold_after < $hold_before} {
    set undone 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [lindex [dict get $before [$inst getName]] 0]
      if {[[$inst getMaster] getName] eq $master} {
        continue
      }
      set cell [get_cells [$inst getName]]
      set worst 0
      foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < 0} {
        replace_cell $cell $master
        incr undone
        incr swapped -1
      }
    }
    utl::warn FLW 999 "Threshold voltage: hold went from [format %.1f $hold_before] to\
      [format %.1f $hold_after] ps; $undone swaps on hold misses undone, hold now\
      [format %.1f [sta::worst_slack -min]] ps."
  }
  utl::info FLW 996 "Threshold voltage: $swapped cells swapped in all, no family changed."
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# SLEW BY THRESHOLD VOLTAGE
# Attempt 10 left 18 pins over 0.32 ns at SS, the SE and ENA pins of the dispatch lane's clock-gate
# clones, on nets of 21 and 22 loads from BUFx24 drivers, the largest of their family; splitting
# them by location in attempt 11 left routing stuck at 174 violations. The driver of a net still
# over the target on the routed wires takes its SLVT twin of the same size and pin shapes, which
# drives harder with no wire change, and keeps it only where the net's slew falls. Should the swaps
# leave hold negative and worse than before them, every swap is undone.
proc vt_slew {target} {
  set hold_before [sta::worst_slack -min]
  set swapped {}
  set over 0
  set left {}
  foreach net [get_nets *] {
    set before [net_slew $net]
    if {$before <= $target} {
      continue
    }
    incr over
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      lappend left "[get_full_name $net] ([format %.0f $before] ps, [llength $drivers] drivers)"
      continue
    }
    set inst [get_cells -of_objects $drivers]
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] ||
        [llength [get_lib_cells -quiet */$faster]] == 0 || ![usable $faster]} {
      lappend left "[get_full_name $net] ([format %.0f $before] ps, driver $master)"
      continue
    }
    replace_cell $inst $faster
    set after [net_slew $net]
    if {$after >= $before} {
      replace_cell $inst $master
      lappend left "[get_full_name $net] ([format %.0f $before] ps, $faster no faster)"
      continue
    }
    lappend swapped [list $inst $master]
    if {$after > $target} {
      lappend left "[get_full_name $net] ([format %.0f $before] to [format %.0f $after] ps, driver $faster)"
    }
  }
  set hold_after [sta::worst_slack -min]
  if {$hold_after < 0 && $hold_after < $hold_before} {
    foreach swap $swapped {
      replace_cell {*}$swap
    }
    utl::warn FLW 997 "Slew by threshold voltage: [llength $swapped] swaps took hold from\
      [format %.1f $hold_before] to [format %.1f $hold_after] ps and were undone."
    set swapped {}
  }
  set report [open $::env(REPORTS_DIR)/eco_slew_vt.txt w]
  puts $report [join $left \n]
  close $report
  utl::info FLW 998 "Slew by threshold voltage: $over nets over $target ps at SS, [llength $swapped] drivers\
    swapped to SLVT, [llength $left] nets left over (eco_slew_vt.txt)."
}

# EXTRACTION
# The same extraction as the flow's final report, read for each corner. extract_parasitics drops
# the router's patches from the database it runs on. Attempt 7 lost every patch of the design that
# way (54,347 minimum-area and corner-spacing faults, 14 stubs missing from the GDS), so it now runs
# in a session of its own on a copy written for it. The copy stays as the round's saved database.
proc extract_and_read {name} {
  set ::split_nets {}
  set copy $::env(RESULTS_DIR)/$name.odb
  set script $::env(RESULTS_DIR)/$name.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $::env(RESULTS_DIR)/$name.spef"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/$name.slew.rpt
}

# ROUND 1, on the base's extraction
if {$resume_round < 1} {
  repair_round 1
  place_and_route $before 1
  extract_and_read eco_round_1
}

# A run resumed after round 1 has no global routes in memory, which round 2's incremental global
# route starts from, so it first routes globally as round 1 did, on the same placement.
if {$resume_round == 1} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_resume.rpt
}

# ROUND 2, on round 1's extraction
if {$resume_round < 2} {
  set before [cell_state]
  global_route -start_incremental
  repair_round 2
  place_and_route $before 2
  extract_and_read eco_round_2
}

# ROUND 3, on round 2's extraction: setup, then slew, by threshold voltage alone, on the routed wires
# The swaps mark their nets for the global router, and repair_timing crashes in its callback
# unless an incremental global route is open. Ending it, though, removes the detailed wires of every
# marked net: clean build 2's round 3 ended it and left 479 nets open (sign-off's parasitics check),
# with a -7.5 ps hold miss at FF from a clock leaf that lost its wire. So it is left open, and the
# round fails unless every net keeps its wire as it was.
proc wire_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set state [$net getName] [$wire length]
    }
  }
  return $state
}
set wires_before [wire_state]
if {$resume_round < 2} {
  global_route -start_incremental
}
vt_round $::env(ENGINE_ECO_VT_MARGIN)
vt_slew $::env(ENGINE_ECO_SLEW_TARGET)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set wires_after [wire_state]
set changed {}
dict for {name entries} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $entries} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  utl::error FLW 983 "Threshold voltage round changed the wires of [llength $changed] nets, such as\
    [lrange $changed 0 4]."
}
utl::info FLW 982 "Threshold voltage round: all [dict size $wires_before] routed nets keep their wires."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
