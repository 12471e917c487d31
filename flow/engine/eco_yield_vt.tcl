# SETUP AND PICK LOOP OF THE YIELD REVISION BY THRESHOLD VOLTAGE
# The yield ECO's patches and endpoint fixes sit in front of base logic that had little setup
# slack, and the base cells past the ECO's own nets are held during its repair. On its first routed
# result by proof the flow's extraction read -25.9 ps at SS, on the transmit chunk counter behind
# the patched pick (u_scheduler.tx_chunk, through RVT cells of the base) and on the new flags.
# This stage runs on that routed, filled database with its extraction and swaps combinational
# cells on the worst paths to their SLVT twin of the same size, in place, through replace_cell,
# which keeps every wire. A swap stays only where its endpoint's slack grows; swaps that make hold
# worse are undone. No cell may be added, moved or change family, and every net must keep its wire
# (FLW-0960 to FLW-0964). The procedures are those of the timing ECO's third round
# (eco_rounds.tcl), repeated here so that the timing ECO's stage key stays as it is. A second pass
# does the same for the pick loop, which the plan holds within 80% of the period (THE PICK LOOP).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENGINE_YIELD_VT_SOURCE)/6_final.odb
# The extraction is read before the SDC: the port budgets take the register nearest the mean clock
# arrival as it stands when the SDC is read, and without wires that register was about 20 ps early.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ENGINE_YIELD_VT_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc faster_twin {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master] ||
      ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] ||
      [llength [get_lib_cells -quiet */$twin]] == 0 || ![usable $twin]} {
    return ""
  }
  return $twin
}

# Each endpoint within the margin, worst first, has the combinational cells of its worst path tried
# one at a time with their faster twin; a swap stays only where the endpoint's slack grows.
proc vt_setup {margin passes} {
  set swapped {}
  set_case_analysis 0 [get_ports scan_en]
  for {set pass 1} {$pass <= $passes} {incr pass} {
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
    utl::info FLW 965 "Threshold voltage pass $pass: [llength $work] endpoints within $margin ps, $kept\
      cells swapped, worst setup [format %.1f [sta::worst_slack -max]] ps (func)."
    if {$kept == 0} {
      break
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $swapped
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

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wires_before [wire_state]
set hold_before [sta::worst_slack -min]
# The swaps mark their nets for the global router, and the callback needs an incremental global
# route open; it is never ended, since ending it removes the detailed wires of every marked net.
global_route -start_incremental
vt_setup $::env(ENGINE_YIELD_VT_MARGIN) 4

# THE PICK LOOP
# The plan keeps the one-cycle pick loop within ENGINE_YIELD_LOOP_BUDGET ps at SS, counted as in
# make eco-yield-figures: from the launching clock edge at the loop register's CLK pin to the
# next state of the loop. The ECO's first routed result took 811.9 ps (the base 726.1). Each loop
# path over the budget, worst first, has its combinational cells tried with their SLVT twin; a swap
# stays only where that endpoint's loop time falls.
set loop_cells {u_scheduler.interior_turn* u_scheduler.child_turn* u_scheduler.window_present*
  u_scheduler.window_picked* u_credits.live* u_credits.available* u_credits.low*}
# A path object is gone after a later arrival query, so every figure of a path is read before the
# launching clock's arrival is asked for; pins and cells stay valid across swaps. The startpoint is
# kept by name, for its clock pin.
proc launch_arrival {startpoint} {
  return [get_property [sta::find_pin [file dirname $startpoint]/CLK] arrival_max_rise]
}
proc loop_over {budget} {
  set registers [get_cells $::loop_cells]
  set read {}
  foreach path [find_timing_paths -from $registers -to $registers -path_delay max -corner slow \
      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set cells {}
    foreach point $points {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    lappend read [list [get_property $path endpoint] [get_full_name [get_property $path startpoint]] $arrival $cells]
  }
  set work {}
  foreach item $read {
    lassign $item endpoint startpoint arrival cells
    set time [expr {$arrival - [launch_arrival $startpoint]}]
    if {$time > $budget} {
      lappend work [list $endpoint $cells $time]
    }
  }
  return $work
}
proc endpoint_loop {endpoint} {
  set registers [get_cells $::loop_cells]
  set path [lindex [find_timing_paths -from $registers -to $endpoint -path_delay max -corner slow -sort_by_slack] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set startpoint [get_full_name [get_property $path startpoint]]
  return [expr {$arrival - [launch_arrival $startpoint]}]
}
set budget $::env(ENGINE_YIELD_LOOP_BUDGET)
set_case_analysis 0 [get_ports scan_en]
for {set pass 1} {$pass <= 4} {incr pass} {
  set work [loop_over $budget]
  set kept 0
  foreach item $work {
    lassign $item endpoint cells
    foreach cell $cells {
      set master [get_property $cell ref_name]
      set twin [faster_twin $master]
      if {$twin eq ""} {
        continue
      }
      set time [endpoint_loop $endpoint]
      replace_cell $cell $twin
      if {[endpoint_loop $endpoint] < $time} {
        incr kept
      } else {
        replace_cell $cell $master
      }
    }
  }
  set left [loop_over $budget]
  set worst [expr {[llength $left] ? [tcl::mathfunc::max {*}[lmap item $left {lindex $item 2}]] : 0}]
  utl::info FLW 968 "Pick loop pass $pass: [llength $work] loop paths over $budget ps, $kept cells swapped,\
    [llength $left] left, the longest [format %.1f $worst] ps."
  if {$kept == 0 || [llength $left] == 0} {
    break
  }
}
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1

# A faster cell can break hold on a short path through it: where hold is negative and worse than
# before, each swapped cell with a pin that misses hold goes back to its old master.
set hold_after [sta::worst_slack -min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  set undone 0
  foreach inst [$block getInsts] {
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
    }
  }
  utl::warn FLW 966 "Threshold voltage: hold went from [format %.1f $hold_before] to [format %.1f $hold_after] ps;\
    $undone swaps on hold misses undone, hold now [format %.1f [sta::worst_slack -min]] ps."
}

# Every change must be a swap within its family, in place, with every wire kept
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 960 "Threshold voltage stage added $name."
  }
  lassign [dict get $before $name] master location
  if {[$inst getLocation] ne $location} {
    utl::error FLW 961 "Threshold voltage stage moved $name."
  }
  set now [[$inst getMaster] getName]
  if {$now eq $master} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $now {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
    utl::error FLW 962 "Threshold voltage stage changed the family of $name, from $master to $now."
  }
  incr swapped
}
set wires_after [wire_state]
set changed {}
dict for {name length} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $length} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  utl::error FLW 963 "Threshold voltage stage changed the wires of [llength $changed] nets, such as\
    [lrange $changed 0 4]."
}
if {[dict size $wires_after] != [dict size $wires_before]} {
  utl::error FLW 964 "Threshold voltage stage changed the number of routed nets."
}
utl::info FLW 967 "Threshold voltage: $swapped cells swapped, no cell added or moved, every wire kept."
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
