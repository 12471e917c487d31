# SIZING ROUND ON THE ROUTED YIELD REVISION
# The yield ECO repairs its new cones on placement estimates, where it read -153 ps at SS; routed
# and extracted, its result read -27.9 ps, and the threshold-voltage stage (eco_yield_vt.tcl) left
# -13.9 ps (TNS -83.8 ps) with every cell on the worst paths already SLVT (make signoff 3,
# runs/make_signoff_3.rst). The worst paths run from u_transport_ports.grant_message[2] through
# the revision's message compare into word 5 of u_credits.live, where one BUFx3 drives 11 loads
# over a long wire (131 ps), and into the host buffer's entry clock-gate clones.
#
# This stage runs on the swap stage's routed and filled database with its extraction:
#   1. Setup by sizing: each endpoint within ENGINE_YIELD_SIZE_MARGIN ps at SS (func, scan_en held
#      at 0), worst first, has the combinational cells of its worst path tried with each larger
#      cell of the same family, smallest first; a size stays only where the endpoint's slack grows
#      and the total negative setup slack does not. Sized nets keep their extracted wires until the
#      route, so the slack read here is the extraction's with the new cells' pins. A first trial
#      that asked only that the worst slack not fall made a host-buffer gate path 1.2 ps worse.
#   1b. Wires that grew: the ECO's routing also changed wires of base nets that it did not edit. On
#      the host buffer's entry-gate paths (-4.3 ps) the net from place31526 to place31524 read
#      29.8 fF where the base read 26.3 fF, with the same cells in the same places, 9 ps slower. Each
#      net on a path within the margin whose extracted capacitance exceeds the base's
#      (ENGINE_YIELD_SIZE_BASE_SPEF) by more than ENGINE_YIELD_SIZE_WIRE_PCT percent and 1 fF is
#      routed again (FLW-0821).
#   2. Hold: a sized cell on a path that misses hold at FF, where hold is worse than before, goes
#      back to its old size.
#   3. Slice outputs: every path from a slice output gets ENGINE_SLICE_HOLD_MARGIN ps of hold at
#      FF, by the rule and settings of the slice-output hold stage (eco_slice_hold.tcl), so that
#      that stage, run after this one, finds nothing to do.
#   4. Only new and sized cells may move (FLW-0806, seen to fail by make eco-yield-size-test); their
#      nets are routed again.
# ENGINE_YIELD_SIZE_STOP=place ends the run before routing and writes nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENGINE_YIELD_SIZE_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
# The extraction is read before the SDC, since the port budgets take the register nearest the mean
# clock arrival as it stands when the SDC is read.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ENGINE_YIELD_SIZE_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc func_setup {} {
  set_case_analysis 0 [get_ports scan_en]
  set slack [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  return $slack
}
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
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
proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc cell_family {name} {
  if {[regexp {^([A-Z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(SL|L|R)$} $name -> family]} {
    return $family
  }
  return ""
}
# Larger cells of the same family and threshold voltage, smallest first. Flops, latches and clock
# gates keep their size.
proc larger_cells {name} {
  set family [cell_family $name]
  if {$family eq "" || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]} {
    return {}
  }
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set found {}
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
    set candidate [get_name $cell]
    if {[cell_family $candidate] ne $family || ![usable $candidate]} {
      continue
    }
    set candidate_area [get_property $cell area]
    if {$candidate_area > $area} {
      dict set found $candidate $candidate_area
    }
  }
  return [dict keys [lsort -real -index 1 -stride 2 $found]]
}

set before [cell_state]
set wires_before [wire_state]
set setup_before [func_setup]
set hold_before [sta::worst_slack -min]
utl::info FLW 801 "Before: setup [format %.1f $setup_before] ps at $slow (func), hold [format %.1f $hold_before] ps."
remove_fillers
# Edits mark their nets for the global router, whose callback needs an incremental route open.
global_route -start_incremental

# 1. SETUP BY SIZING
proc size_setup {margin passes} {
  set sized {}
  set_case_analysis 0 [get_ports scan_en]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set work {}
    foreach path [find_timing_paths -path_delay max -corner $::slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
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
        set best $master
        set best_slack [get_property $endpoint slack_max]
        set best_tns [sta::total_negative_slack -max]
        foreach candidate [larger_cells $master] {
          replace_cell $cell $candidate
          set slack [get_property $endpoint slack_max]
          set tns [sta::total_negative_slack -max]
          if {$slack > $best_slack + 0.05 && $tns >= $best_tns} {
            set best $candidate
            set best_slack $slack
            set best_tns $tns
          }
        }
        replace_cell $cell $best
        if {$best ne $master} {
          if {![dict exists $sized $name]} {
            dict set sized $name [list $cell $master]
          }
          incr kept
        }
      }
    }
    utl::info FLW 802 "Sizing pass $pass: [llength $work] endpoints within $margin ps, $kept cells sized,\
      worst setup [format %.1f [sta::worst_slack -max]] ps (func)."
    if {$kept == 0} {
      break
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $sized
}
set sized [size_setup $::env(ENGINE_YIELD_SIZE_MARGIN) $::env(ENGINE_YIELD_SIZE_PASSES)]
utl::info FLW 803 "Setup by sizing: [dict size $sized] cells sized, setup [format %.1f $setup_before] to\
  [format %.1f [func_setup]] ps (func)."
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
unset_case_analysis [get_ports scan_en]

# 1b. WIRES THAT GREW
# Total capacitance of each named net in a SPEF file, in fF.
proc spef_caps {path names} {
  set channel [open $path]
  set map {}
  set caps {}
  while {[gets $channel line] >= 0} {
    if {[string match {\**} $line] && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $names $name]} {
        dict set map "*$index" $name
      }
    } elseif {[string match {\*D_NET *} $line]} {
      lassign $line -> key cap
      if {[dict exists $map $key]} {
        dict set caps [dict get $map $key] [expr {$cap * 1000.0}]
      } elseif {[dict exists $names $key]} {
        dict set caps $key [expr {$cap * 1000.0}]
      }
    }
  }
  close $channel
  return $caps
}
set regrown {}
if {[info exists ::env(ENGINE_YIELD_SIZE_BASE_SPEF)] && $::env(ENGINE_YIELD_SIZE_BASE_SPEF) ne ""} {
  set names {}
  set_case_analysis 0 [get_ports scan_en]
  foreach path [find_timing_paths -path_delay max -corner $slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ENGINE_YIELD_SIZE_MARGIN) -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set base_caps [spef_caps $::env(ENGINE_YIELD_SIZE_BASE_SPEF) $names]
  set now_caps [spef_caps $::env(ENGINE_YIELD_SIZE_SOURCE)/6_final.spef $names]
  foreach name [dict keys $names] {
    if {![dict exists $base_caps $name] || ![dict exists $now_caps $name]} {
      continue
    }
    set base [dict get $base_caps $name]
    set now [dict get $now_caps $name]
    if {$now > $base * (1.0 + $::env(ENGINE_YIELD_SIZE_WIRE_PCT) / 100.0) && $now - $base > 1.0} {
      dict set regrown $name [$block findNet $name]
      utl::info FLW 822 [format "Wire of %s grew from %.1f to %.1f fF; it is routed again." $name $base $now]
    }
  }
  utl::info FLW 821 "Wires that grew: [dict size $names] nets on paths within $::env(ENGINE_YIELD_SIZE_MARGIN) ps,\
    [dict size $base_caps] of them in the base's extraction, [dict size $regrown] routed again."
}

# 2. HOLD
set hold_after [sta::worst_slack -min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  set undone 0
  dict for {name entry} $sized {
    lassign $entry cell master
    set worst 0
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < 0} {
      replace_cell $cell $master
      dict unset sized $name
      incr undone
    }
  }
  utl::warn FLW 804 "Sizing: hold went from [format %.1f $hold_before] to [format %.1f $hold_after] ps;\
    $undone sizes on hold misses undone, hold now [format %.1f [sta::worst_slack -min]] ps."
}

# 3. SLICE OUTPUTS
# The rule of eco_slice_hold.tcl: delay at the capturing D pin, a delay cell where more than 20 ps
# are missing and setup has 60 ps over the room, else a buffer where setup has 20 ps over it.
proc endpoint_slack {pin_name side corner} {
  set paths [find_timing_paths -to [sta::find_pin $pin_name] -path_delay $side -corner $corner]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}
proc from_slice {path} {
  set start [get_property $path startpoint]
  if {[sta::Pin_is_top_level_port $start]} {
    return 0
  }
  set inst [[sta::sta_to_db_pin $start] getInst]
  return [[$inst getMaster] isBlock]
}
set margin $::env(ENGINE_SLICE_HOLD_MARGIN)
set setup_room $::env(ENGINE_SLICE_HOLD_SETUP_ROOM)
set misses {}
foreach path [find_timing_paths -path_delay min -corner $fast -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
  if {[from_slice $path]} {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
set created {}
set short {}
foreach miss $misses {
  lassign $miss end_name hold_before_pin
  set pin [sta::sta_to_db_pin [sta::find_pin $end_name]]
  set inst [$pin getInst]
  set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
  set stem "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_slice_hold"
  for {set index 0} {$index < 6} {incr index} {
    set hold [endpoint_slack $end_name min $fast]
    if {$hold >= $margin} {
      break
    }
    set setup [endpoint_slack $end_name max $slow]
    if {$margin - $hold > 20.0 && $setup > $setup_room + 60.0} {
      set cell $::env(ENGINE_SLICE_HOLD_DELAY_CELL)
    } elseif {$setup > $setup_room + 20.0} {
      set cell $::env(ENGINE_SLICE_HOLD_BUFFER)
    } else {
      break
    }
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $end_name]] -location $location \
      -buffer_name "${stem}_$index" -net_name "${stem}_net_$index"
    lappend created "${stem}_$index"
  }
  set hold [endpoint_slack $end_name min $fast]
  utl::info FLW 805 [format "Slice output to %s: hold %.2f to %.2f ps at %s." $end_name $hold_before_pin $hold $fast]
  if {$hold < $margin} {
    lappend short $end_name
  }
}
if {[llength $short]} {
  utl::error FLW 807 "Slice-output hold left [llength $short] endpoints under $margin ps for want of setup room:\
    [join [lrange $short 0 9] {, }]"
}
utl::info FLW 808 "Slice-output hold: [llength $misses] endpoints under $margin ps at $fast, [llength $created] cells added."
global_connect

# 4. PLACEMENT
# Unchanged cells are locked, so that only new and sized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The check's own test (make eco-yield-size-test) moves one unsized cell by a site here.
if {[info exists ::env(ENGINE_YIELD_SIZE_INJECT)] && $::env(ENGINE_YIELD_SIZE_INJECT) eq "move"} {
  set victim [lindex $locked 0]
  lassign [$victim getLocation] x y
  $victim setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
}
set touched {}
set moved {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$now eq [dict get $before $name]} {
      continue
    }
    if {[lindex $now 0] eq $master} {
      lappend moved $name
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $regrown]
if {[llength $moved]} {
  utl::error FLW 806 "Sizing stage moved [llength $moved] cells that it did not size, such as [lrange $moved 0 4]."
}
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
    incr placed
  }
}
set limit [expr {$::env(ENGINE_YIELD_MOVE_LIMIT_PCT) * $placed / 100.0}]
if {$changed > $limit} {
  utl::error FLW 809 "Sizing stage changed $changed cells, over $::env(ENGINE_YIELD_MOVE_LIMIT_PCT)% of $placed."
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
utl::info FLW 810 "Sizing stage: $changed cells sized or added ([dict size $sized] sized, [llength $created] added),\
  setup [format %.1f [func_setup]] ps (func), hold [format %.1f [sta::worst_slack -min]] ps, before routing;\
  [dict size $touched] nets are routed again."
set report [open $::env(REPORTS_DIR)/eco_yield_size.txt w]
puts $report "# Generated by flow/engine/eco_yield_size.tcl: each sized cell, its old and new master"
dict for {name entry} $sized {
  lassign $entry cell master
  puts $report "$name $master [get_property $cell ref_name]"
}
foreach name $created {
  puts $report "$name added [[[$block findInst $name] getMaster] getName]"
}
close $report
if {[info exists ::env(ENGINE_YIELD_SIZE_STOP)] && $::env(ENGINE_YIELD_SIZE_STOP) eq "place"} {
  utl::info FLW 811 "ENGINE_YIELD_SIZE_STOP=place: the run ends before routing, and nothing is written."
  exit
}

# ROUTING
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $touched
# Wires that end on a pin at a routing-cell line stop the router with DRT-1231 (pin_split.tcl).
source $::env(ENGINE_FLOW_DIR)/pin_split.tcl
set split [pin_split_nets $block]
destroy_wires $split
global_route -end_incremental

# Wait for ENGINE_YIELD_SIZE_ROUTE_MEMORY_MB of free memory and for the end of every process with an
# argument in ENGINE_YIELD_SIZE_ROUTE_WAIT_FOR.
proc available_memory {} {
  if {[catch {exec free -m} text]} {
    utl::error FLW 812 "free -m failed: $text"
  }
  if {![regexp -line {^Mem:\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+(\d+)\s*$} $text -> available]} {
    utl::error FLW 813 "free -m gave no available memory: $text"
  }
  return $available
}
proc other_runs {arguments} {
  set found {}
  foreach path [glob -nocomplain /proc/\[0-9\]*/cmdline] {
    set process [file tail [file dirname $path]]
    if {$process == [pid] || [catch {open $path} channel]} {
      continue
    }
    set words [split [read $channel] "\0"]
    close $channel
    foreach argument $arguments {
      if {[lsearch -exact $words $argument] >= 0} {
        lappend found $process
      }
    }
  }
  return $found
}
while {1} {
  set available [available_memory]
  set others [other_runs $::env(ENGINE_YIELD_SIZE_ROUTE_WAIT_FOR)]
  if {$available >= $::env(ENGINE_YIELD_SIZE_ROUTE_MEMORY_MB) && [llength $others] == 0} {
    break
  }
  utl::info FLW 814 "Detailed routing waits: $available MB available of $::env(ENGINE_YIELD_SIZE_ROUTE_MEMORY_MB)\
    MB, [llength $others] processes with [join $::env(ENGINE_YIELD_SIZE_ROUTE_WAIT_FOR) {, }]; next look in 60 s."
  after 60000
}

set drc $::env(REPORTS_DIR)/eco_yield_size_route_drc.rpt
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
proc log_size {log_file} {
  if {![file exists $log_file]} {
    utl::error FLW 815 "no log file $log_file, where DRT-1231 stops are read"
  }
  return [file size $log_file]
}
set stopped {}
for {set attempt 1} {1} {incr attempt} {
  set offset [log_size $log_file]
  if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
    utl::info FLW 816 "Detailed routing ended on attempt $attempt."
    break
  }
  # the log line naming the pin comes out just before the error
  after 2000
  set again [pin_split_stopped_nets $block $log_file $offset]
  if {[dict size $again] == 0} {
    utl::error FLW 817 "Sizing stage routing stopped, and no pin was read from the log: $message"
  }
  if {$attempt == 3} {
    utl::error FLW 818 "Sizing stage routing stopped on DRT-1231 in each of 3 attempts: $message"
  }
  utl::warn FLW 819 "Sizing stage routing stopped on DRT-1231 in attempt $attempt at nets\
    [join [dict keys $again] {, }]; their wires are removed and routing runs again."
  set stopped [dict merge $stopped $again]
  destroy_wires $again
}

set wires_after [wire_state]
set rerouted 0
dict for {name length} $wires_before {
  if {[dict exists $touched $name] || [dict exists $split $name] || [dict exists $stopped $name]} {
    continue
  }
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $length} {
    incr rerouted
  }
}
utl::info FLW 820 "Sizing stage: [dict size $touched] nets routed again by the stage, [dict size $split] for pin\
  access ahead of routing and [dict size $stopped] after DRT-1231 stops, $rerouted other nets' wires changed by\
  the router, of [dict size $wires_before]."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
