# SETUP BY THRESHOLD VOLTAGE AT THE CLOCK GATES AND LAUNCH REGISTERS
# make signoff 3's timing ECO left -19.1 ps at SS (func). All 34 misses were clock-gating checks on
# the ENA pins of the host buffer's cloned entry gates (ICGx5, RVT), each launched by
# u_message.message[0], whose clock arrives about 175 ps after the gates' clock, through logic that
# was already SLVT. The ECO's threshold-voltage round tries only the combinational cells of a path,
# so it swapped 42 cells and left the worst path as it was.
#
# This stage runs on the slew stage's routed, filled database with its extraction. For each setup
# endpoint within the margin, worst first, it tries the launching register and, where the endpoint
# is a clock gate's enable, the gate itself with their faster twins of the same size (RVT to LVT to
# SLVT), through replace_cell, which keeps every wire. A faster register has a shorter clock to
# output, and a faster gate a shorter setup time. A swap stays only where the endpoint's slack grows
# and the design's total negative setup slack does not. Where the endpoint is a register's data pin,
# the capturing register is tried last in the same way, for its shorter setup time: make signoff 5's
# gate stage left one miss, -6.0 ps at SS on u_credits.live[2][11] from
# u_transport_ports.grant_tree, on a path whose other cells were all SLVT, and a trial that swapped
# only that register (LVT to SLVT) read +0.5 ps, with hold unchanged.
#
# A faster gate also clocks its registers earlier, which can break hold on short paths from them.
# Hold is then read with scan_en free (both modes' paths): while it is negative and worse than
# before the stage, a register that such a gate clocks and that launches a hold miss takes its
# slower twin where its outputs keep the setup margin; otherwise the gate, or a swapped launching
# register, goes one step back towards its old threshold voltage.
#
# No cell may be added, moved or change family, and every net keeps its wires (FLW-0950 to
# FLW-0953). ENGINE_GATE_VT_INJECT set to move, family or wire breaks one of those on purpose, so
# that make engine-eco-gate-vt-test sees each check fail.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENGINE_GATE_VT_SOURCE)/6_final.odb
# The extraction is read before the SDC: the port budgets take the register nearest the mean clock
# arrival as it stands when the SDC is read.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ENGINE_GATE_VT_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set margin $::env(ENGINE_GATE_VT_MARGIN)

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

# The faster twins of a cell of the kit, nearest first: RVT gives LVT then SLVT, LVT gives SLVT.
# Clock gates and scan flops are barred from the flow's own choice of new cells (DONT_USE_CELLS);
# here only the threshold voltage of cells already placed changes, within their family and size.
proc faster_twins {master} {
  set twins {}
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> stem]} {
    set candidates [list ${stem}_ASAP7_75t_L ${stem}_ASAP7_75t_SL]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
    set candidates [list ${stem}_ASAP7_75t_SL]
  } else {
    set candidates {}
  }
  foreach twin $candidates {
    if {[llength [get_lib_cells -quiet */$twin]]} {
      lappend twins $twin
    }
  }
  return $twins
}
proc slower_twin {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc is_register {cell} {
  return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}
proc is_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wires_before [wire_state]
set hold_before [sta::worst_slack -min]
# The swaps mark their nets for the global router, and its callback needs an incremental global
# route open; it is never ended, since ending it removes the detailed wires of every marked net.
global_route -start_incremental

# SETUP, scan_en held at 0 as in func
set_case_analysis 0 [get_ports scan_en]
set setup_before [sta::worst_slack -max]
set tns_before [sta::total_negative_slack -max]
# A path object is gone once timing changes, so every path is read before the first swap; pins and
# cells stay valid across swaps.
set work {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  set cells {}
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    set launch [get_cells -of_objects $start]
    if {[is_register $launch]} {
      lappend cells $launch
    }
  }
  if {![get_property $endpoint is_port]} {
    set capture [get_cells -of_objects $endpoint]
    if {[is_gate $capture] || [is_register $capture]} {
      lappend cells $capture
    }
  }
  lappend work [list $endpoint $cells]
}
set swapped {}
foreach item $work {
  lassign $item endpoint cells
  foreach cell $cells {
    foreach twin [faster_twins [get_property $cell ref_name]] {
      set slack [get_property $endpoint slack_max]
      if {$slack >= $margin} {
        break
      }
      set tns [sta::total_negative_slack -max]
      set master [get_property $cell ref_name]
      replace_cell $cell $twin
      if {[get_property $endpoint slack_max] > $slack && [sta::total_negative_slack -max] >= $tns} {
        set name [get_full_name $cell]
        if {![dict exists $swapped $name]} {
          dict set swapped $name [list $cell $master]
        }
      } else {
        replace_cell $cell $master
        break
      }
    }
  }
}
utl::info FLW 955 "Gate threshold voltage: [llength $work] endpoints within $margin ps, [dict size $swapped]\
  gates and registers swapped, setup [format %.1f $setup_before] to [format %.1f [sta::worst_slack -max]] ps\
  (TNS [format %.1f $tns_before] to [format %.1f [sta::total_negative_slack -max]]) in func."
unset_case_analysis [get_ports scan_en]

# HOLD, with scan_en free
# The cell that drives a register's clock pin (CLK on every register of the kit)
proc clock_driver {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}
proc output_setup {cell} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# A miss launched by a register that a faster gate now clocks first has the register's slower twin
# tried (longer clock to output): it stays where the miss's slack grows and the register's outputs
# keep the margin for setup (read with scan_en free, which also holds the shift paths). Where that
# does not serve, or the launching or capturing register was itself swapped, the swap goes one step
# back.
set slowed {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set hold [sta::worst_slack -min]
  if {$hold >= 0 || $hold >= $hold_before} {
    break
  }
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend misses [list [get_cells -of_objects $start] [get_property $path endpoint]]
    }
  }
  set back {}
  set slower 0
  foreach miss $misses {
    lassign $miss launch endpoint
    if {[get_property $endpoint slack_min] >= 0} {
      continue
    }
    if {![get_property $endpoint is_port]} {
      set capture_name [get_full_name [get_cells -of_objects $endpoint]]
      if {[dict exists $swapped $capture_name]} {
        dict set back $capture_name [dict get $swapped $capture_name]
        continue
      }
    }
    set launch_name [get_full_name $launch]
    if {[dict exists $swapped $launch_name]} {
      dict set back $launch_name [dict get $swapped $launch_name]
      continue
    }
    set driver [clock_driver $launch]
    if {$driver eq "" || ![dict exists $swapped [get_full_name $driver]]} {
      continue
    }
    set master [get_property $launch ref_name]
    set twin [slower_twin $master]
    if {$twin ne "" && [llength [get_lib_cells -quiet */$twin]] && ![dict exists $slowed $launch_name]} {
      set slack [get_property $endpoint slack_min]
      replace_cell $launch $twin
      if {[get_property $endpoint slack_min] > $slack && [output_setup $launch] >= $margin} {
        dict set slowed $launch_name $master
        incr slower
        if {[get_property $endpoint slack_min] >= 0} {
          continue
        }
      } else {
        replace_cell $launch $master
      }
    }
    dict set back [get_full_name $driver] [dict get $swapped [get_full_name $driver]]
  }
  dict for {name entry} $back {
    lassign $entry cell old
    set master [get_property $cell ref_name]
    replace_cell $cell [slower_twin $master]
    if {[get_property $cell ref_name] eq $old} {
      dict unset swapped $name
    }
  }
  utl::warn FLW 956 "Gate threshold voltage, hold pass $pass: hold [format %.1f $hold] ps (before the stage\
    [format %.1f $hold_before]); $slower launching registers slower, [dict size $back] swaps one step back,\
    hold now [format %.1f [sta::worst_slack -min]] ps."
  if {$slower == 0 && [dict size $back] == 0} {
    break
  }
}

# SLEW BY THRESHOLD VOLTAGE
# make signoff 3's first sign-off of this stage's result failed on two kinds of slew that the ECO
# stages do not read: four data pins at FF up to 0.8 ps over the Liberty's 320 ps (the stages judge
# slew at SS, where the same net reads 289 ps), and twelve clock pins up to 0.6 ps over sign-off's
# 60 ps at TT, behind the clock gate of an event counter. The flow loads no TT corner, so a register
# clock pin over ENGINE_GATE_VT_CLOCK_SLEW ps at SS stands for it (that gate's pins read 82.7 ps at
# SS for 60.6 ps at TT). The driver of each such net takes its faster twin, and where it has none,
# the driver of its input does, which sharpens the edge it passes on. A data net still over
# ENGINE_GATE_VT_DATA_SLEW ps then has loads take their slower twin, whose input pins are lighter,
# where their outputs keep the setup margin. A swap stays where the net's worst slew falls. Should
# hold then be negative and worse than before, every slew swap is undone.
proc net_slews {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $pin]
  }
  return ""
}
# Violating pins of one corner, read from the report; a line that does not parse stops the stage.
proc slew_violators {corner} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 959 "Gate threshold voltage: a slew report line does not parse: $line"
    }
  }
  return $pins
}
proc try_faster {cell net slewed} {
  upvar $slewed done
  set name [get_full_name $cell]
  foreach twin [faster_twins [get_property $cell ref_name]] {
    set before [net_slews $net]
    set master [get_property $cell ref_name]
    replace_cell $cell $twin
    if {[net_slews $net] < $before} {
      if {![dict exists $done $name]} {
        dict set done $name $master
      }
    } else {
      replace_cell $cell $master
      break
    }
  }
  return [dict exists $done $name]
}
set slewed {}
set slew_nets {}
set hold_slew_before [sta::worst_slack -min]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ENGINE_GATE_VT_CLOCK_SLEW)} {
    dict set slew_nets [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
  }
}
set clock_nets [dict size $slew_nets]
foreach corner $::env(CORNERS) {
  foreach name [slew_violators $corner] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set slew_nets [get_full_name $net] $net
    }
  }
}
set improved 0
dict for {name net} $slew_nets {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match *_ASAP7_75t_* [get_property $driver ref_name]]} {
    continue
  }
  set slew_before [net_slews $net]
  if {![try_faster $driver $net slewed]} {
    foreach input [get_pins -quiet -of_objects $driver -filter "direction == input"] {
      set upstream [net_driver [get_nets -quiet -of_objects $input]]
      if {$upstream ne "" && [string match *_ASAP7_75t_* [get_property $upstream ref_name]]} {
        try_faster $upstream $net slewed
      }
    }
  }
  # Still over the data target: loads take their slower twin, whose input pins are lighter, where
  # their outputs keep the setup margin, until the net is under the target
  if {[net_slews $net] > $::env(ENGINE_GATE_VT_DATA_SLEW)} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[net_slews $net] <= $::env(ENGINE_GATE_VT_DATA_SLEW)} {
        break
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set twin [slower_twin $master]
      if {[is_register $cell] || [is_gate $cell] || $twin eq "" ||
          [llength [get_lib_cells -quiet */$twin]] == 0} {
        continue
      }
      set slew [net_slews $net]
      replace_cell $cell $twin
      if {[net_slews $net] < $slew && [output_setup $cell] >= $margin} {
        if {![dict exists $slewed [get_full_name $cell]]} {
          dict set slewed [get_full_name $cell] $master
        }
      } else {
        replace_cell $cell $master
      }
    }
  }
  if {[net_slews $net] < $slew_before} {
    incr improved
  }
}
# A faster clock driver moves its registers' clock: should hold then be negative and worse than
# before the slew swaps, all of them are undone.
if {[sta::worst_slack -min] < 0 && [sta::worst_slack -min] < $hold_slew_before} {
  set undone [dict size $slewed]
  dict for {name master} $slewed {
    replace_cell [get_cells $name] $master
  }
  set slewed {}
  utl::warn FLW 948 "Gate threshold voltage, slew: hold fell below [format %.1f $hold_slew_before] ps; $undone\
    swaps undone."
}
set left {}
foreach corner $::env(CORNERS) {
  set left [concat $left [slew_violators $corner]]
}
utl::info FLW 949 "Gate threshold voltage, slew: $clock_nets clock nets over\
  $::env(ENGINE_GATE_VT_CLOCK_SLEW) ps at SS and [expr {[dict size $slew_nets] - $clock_nets}] over a Liberty\
  limit; [dict size $slewed] drivers swapped, $improved nets faster, [llength $left] pins still over a limit,\
  hold now [format %.1f [sta::worst_slack -min]] ps."

# INJECTED FAULTS, for make engine-eco-gate-vt-test
if {[info exists ::env(ENGINE_GATE_VT_INJECT)] && $::env(ENGINE_GATE_VT_INJECT) ne ""} {
  # the first swapped cell, or else the first cell
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] ne [lindex [dict get $before [$candidate getName]] 0]} {
      set inst $candidate
      break
    }
  }
  if {$inst eq ""} {
    set inst [lindex [$block getInsts] 0]
  }
  set victim [$inst getName]
  switch $::env(ENGINE_GATE_VT_INJECT) {
    move {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 54}] $y
    }
    family {
      set master [[$inst getMaster] getName]
      set other [regsub {x[0-9]+(_ASAP7_75t_)} $master {x2\1}]
      if {$other eq $master} {
        set other [regsub {x[0-9]+(_ASAP7_75t_)} $master {x3\1}]
      }
      $inst swapMaster [[ord::get_db] findMaster $other]
    }
    wire {
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          odb::dbWire_destroy [$net getWire]
          break
        }
      }
    }
    default {
      utl::error FLW 957 "unknown ENGINE_GATE_VT_INJECT $::env(ENGINE_GATE_VT_INJECT)"
    }
  }
  utl::warn FLW 958 "Gate threshold voltage: fault $::env(ENGINE_GATE_VT_INJECT) injected at $victim."
}

# CHECKS: every change a swap within its family, in place, with every wire kept
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 950 "Gate threshold voltage stage added $name."
  }
  lassign [dict get $before $name] master location
  if {[$inst getLocation] ne $location} {
    utl::error FLW 951 "Gate threshold voltage stage moved $name."
  }
  set now [[$inst getMaster] getName]
  if {$now eq $master} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $now {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
    utl::error FLW 952 "Gate threshold voltage stage changed the family of $name, from $master to $now."
  }
  incr count
  puts "swapped $name $master $now"
}
set wires_after [wire_state]
set changed {}
dict for {name length} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] != $length} {
    lappend changed $name
  }
}
if {[llength $changed] || [dict size $wires_after] != [dict size $wires_before]} {
  utl::error FLW 953 "Gate threshold voltage stage changed the wires of [llength $changed] nets, such as\
    [lrange $changed 0 4]."
}
set_case_analysis 0 [get_ports scan_en]
set setup_after [sta::worst_slack -max]
unset_case_analysis [get_ports scan_en]
utl::info FLW 954 "Gate threshold voltage: $count cells swapped, no cell added or moved, every wire kept;\
  setup [format %.1f $setup_after] ps in func, hold [format %.1f [sta::worst_slack -min]] ps with scan_en free."
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
