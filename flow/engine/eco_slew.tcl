# SLEW ECO ON THE TIMING ECO'S RESULT
# After the timing ECO (eco_rounds.tcl) on engine route 10, sign-off found slew over the limit only
# on the clock-gate clones of the dispatch unit's lanes: 18 pins at SS, worst 0.366 ns against
# 0.32 ns at u_dispatch.u_gate_dispatch_lane.u_icg_clone81/SE (ECO attempt 13,
# runs/clean_build_2.rst). Their nets have 20 to 22 ICGx5 loads, SE or ENA, spread over 110 to
# 140 um in x, and each is driven by a BUFx24 that the timing ECO's repeaters left at the west end
# of its loads (x 403 um for loads from 405 to 532 um, x 374.5 um for 376 to 517 um), with 150 to
# 200 um of wire on M2 to M4. The driver is already the kit's largest buffer and is SLVT, so neither
# sizing nor a threshold-voltage swap helps; the wire from the driver to the far loads is slow.
#
# This stage halves that wire. Each net of the scan enable's buffer tree with a pin over
# ENGINE_SLEW_TARGET at any corner, one driver and at least ENGINE_SLEW_MIN_LOADS loads has its loads
# split by location into two groups along the longer side of their box, at the widest gap between
# the first and the last quarter of them (slew_split.tcl). The group whose centre lies farther from
# the driver moves to a new buffer (ENGINE_SLEW_BUFFER), whose input joins the old net.
# The buffer stands on the line from the driver to that centre, where the larger of the two nets'
# half-perimeters is least (slew_split.tcl), so that neither the driver's wire nor the buffer's
# stays long. The scan enable is held constant in both of sign-off's modes, so the extra
# delay on it is never timed. Any other net over the target is split only where its driver has
# at least ENGINE_SLEW_SETUP_ROOM ps of setup slack at SS, room for the new buffer's delay. With
# ENGINE_SLEW_CLONE=1, a net with less room whose driver is a buffer is split by a clone of that
# buffer instead, fed from the driver's input, so that no load gains a stage: make signoff 3's
# sign-off found net31474 (77 loads, a BUFx24 SLVT driver, 8.4 ps of setup slack) at 320.8 ps at
# FF, over the Liberty's 320 ps, which the stage had left for want of room.
#
# The target is sign-off's limit of 320 ps less the 6 ps by which the flow's extraction read the
# worst pin above sign-off's on attempt 13 (372 against 366 ps): 310 ps. On attempt 13 that takes
# the SE nets of the dispatch and pick lanes' clock-gate clones (four nets) and the enable of the
# pick lane's clones (20 ENA pins at 343 ps, 340 ps of setup slack). It leaves two nets of 87 and
# 91 loads at 307 and 309 ps that select the host-write FIFO's entries at x 668 to 708 um, inside
# sign-off's limit, where attempt 11's split left routing stuck at 174 violations.
#
# Only the new buffers may move, only the split nets and the new ones lose their wires, and no
# other cell may change or move (FLW-0971). Attempt 11 split seven nets in the timing ECO's round 3
# with 31 buffers and 38 rerouted nets, and its routing stayed at 174 violations; this stage splits
# only the nets over the target, after every timing round has ended.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ENGINE_FLOW_DIR)/slew_split.tcl
read_db $::env(ENGINE_SLEW_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
# The extraction is read before the SDC: the port budgets take the register nearest the mean clock
# arrival as it stands when the SDC is read, and without wires that register was about 20 ps early.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ENGINE_SLEW_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(ENGINE_SLEW_TARGET)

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

# The scan enable's buffer tree, from the port through buffers, as in eco_rounds.tcl
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set enable_nets [$net getName] 1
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

set before [cell_state]
set wires_before [wire_state]
remove_fillers
global_route -start_incremental

# NETS OVER THE TARGET
set over {}
foreach net [get_nets *] {
  set slew [net_slew $net]
  if {$slew > $target} {
    lappend over [list [get_full_name $net] $slew]
  }
}
utl::info FLW 970 "Slew: [llength $over] nets over $target ps on the extracted wires."

# SPLIT
set buffer_master [$db findMaster $::env(ENGINE_SLEW_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 972 "no master $::env(ENGINE_SLEW_BUFFER)"
}
set report [open $::env(REPORTS_DIR)/eco_slew_split.txt w]
set touched {}
set created {}
set left {}
foreach entry $over {
  lassign $entry name slew
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    lappend left "$name ([format %.0f $slew] ps): not a signal net of the database"
    continue
  }
  set driver_pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  set room [expr {[llength $driver_pins] == 1 ? [get_property [lindex $driver_pins 0] slack_max] : -1e9}]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      lappend drivers $point
    } elseif {[$iterm isInputSignal]} {
      lappend loads $point
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 ||
      [llength $loads] < $::env(ENGINE_SLEW_MIN_LOADS)} {
    lappend left "$name ([format %.0f $slew] ps): [llength $drivers] drivers, [llength $loads] loads,\
      [llength [$net getBTerms]] ports"
    continue
  }
  lassign [lindex $drivers 0] driver driver_x driver_y
  # A net with too little setup room for a buffer in series is split by a clone of its driver, when
  # that is a buffer: the clone takes the driver's input, so the far loads gain no stage. The
  # driver's input net gains one load.
  set clone_of ""
  if {![dict exists $enable_nets $name] && $room < $::env(ENGINE_SLEW_SETUP_ROOM)} {
    set driver_inst [$driver getInst]
    set inputs [lmap iterm [$driver_inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {$::env(ENGINE_SLEW_CLONE) ne "1" || ![regexp {^BUF} [[$driver_inst getMaster] getName]] ||
        [llength $inputs] != 1} {
      lappend left "$name ([format %.0f $slew] ps): off the scan enable's tree, with [format %.1f $room] ps of setup slack"
      continue
    }
    set clone_of $driver_inst
  }
  lassign [slew_split_groups [list $driver_x $driver_y] $loads] near far
  lassign [slew_split_centre $far] far_x far_y
  # The new cell's place balances the upstream net against the new one (slew_split.tcl). For a
  # buffer the upstream net is the split net's driver and near loads; for a clone, the driver's
  # input net.
  set far_points [lmap load $far {lrange $load 1 2}]
  if {$clone_of ne ""} {
    set upstream {}
    foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
      set box [$iterm getBBox]
      lappend upstream [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } else {
    set upstream [concat [list [list $driver_x $driver_y]] [lmap load $near {lrange $load 1 2}]]
  }
  lassign [slew_split_point [list $driver_x $driver_y] [list $far_x $far_y] $upstream $far_points] \
    cell_x cell_y upstream_hpwl new_hpwl
  set index [expr {[llength $created] + 1}]
  if {$clone_of ne ""} {
    set master [$clone_of getMaster]
    set buffer [odb::dbInst_create $block $master eco_slew_clone_$index]
    set output [odb::dbNet_create $block eco_slew_net_$index]
    set source [[lindex $inputs 0] getNet]
    [$buffer findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $source
    dict set touched [$source getName] $source
  } else {
    set master $buffer_master
    set buffer [odb::dbInst_create $block $buffer_master eco_slew_buffer_$index]
    set output [odb::dbNet_create $block eco_slew_net_$index]
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm Y] connect $output
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$cell_x - [$master getWidth] / 2}] \
    [expr {$cell_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  dict set touched $name $net
  dict set touched [$output getName] $output
  puts $report [format "%s %.0f ps, setup slack %.1f ps%s%s: driver %s at (%.1f, %.1f) um, %d loads; %d moved to %s at (%.1f, %.1f) um, their centre (%.1f, %.1f) um; half-perimeters %.1f um upstream, %.1f um new" \
    $name $slew $room [expr {[dict exists $enable_nets $name] ? " (scan enable)" : ""}] \
    [expr {$clone_of ne "" ? " (driver cloned)" : ""}] [[$driver getInst] getName] [expr {$driver_x / double($::dbu)}] [expr {$driver_y / double($::dbu)}] \
    [llength $loads] [llength $far] [$buffer getName] [expr {$cell_x / double($::dbu)}] [expr {$cell_y / double($::dbu)}] \
    [expr {$far_x / double($::dbu)}] [expr {$far_y / double($::dbu)}] [expr {$upstream_hpwl / double($::dbu)}] \
    [expr {$new_hpwl / double($::dbu)}]]
}
foreach line $left {
  puts $report "left: $line"
}
close $report
global_connect
utl::info FLW 973 "Slew: [llength $created] nets split, [llength $left] nets left over (eco_slew_split.txt)."

# PLACEMENT
# Only the new buffers may move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The check's own test (make engine-eco-slew-test) moves one base cell by a site here.
if {[info exists ::env(ENGINE_SLEW_INJECT)] && $::env(ENGINE_SLEW_INJECT) eq "move"} {
  set victim [lindex $locked 0]
  lassign [$victim getLocation] x y
  $victim setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend moved $name
    }
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
if {[llength $moved] > 0} {
  utl::error FLW 971 "Slew ECO moved or changed [llength $moved] base cells, such as [lrange $moved 0 4]."
}
utl::info FLW 974 "Slew ECO added [llength $created] buffers and moved no base cell; [dict size $touched] nets\
  are routed again."
if {[info exists ::env(ENGINE_SLEW_STOP)] && $::env(ENGINE_SLEW_STOP) eq "place"} {
  utl::info FLW 975 "ENGINE_SLEW_STOP=place: the run ends before routing, and nothing is written."
  exit
}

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

# MEMORY
# The top's detailed router takes up to 25 GB; it waits, as the yield ECO's does, for
# ENGINE_SLEW_ROUTE_MEMORY_MB of free memory and for the end of every process with an argument in
# ENGINE_SLEW_ROUTE_WAIT_FOR.
proc available_memory {} {
  if {[catch {exec free -m} text]} {
    utl::error FLW 976 "free -m failed: $text"
  }
  if {![regexp -line {^Mem:\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+(\d+)\s*$} $text -> available]} {
    utl::error FLW 977 "free -m gave no available memory: $text"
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
  set others [other_runs $::env(ENGINE_SLEW_ROUTE_WAIT_FOR)]
  if {$available >= $::env(ENGINE_SLEW_ROUTE_MEMORY_MB) && [llength $others] == 0} {
    break
  }
  utl::info FLW 978 "Detailed routing waits: $available MB available of $::env(ENGINE_SLEW_ROUTE_MEMORY_MB) MB,\
    [llength $others] processes with [join $::env(ENGINE_SLEW_ROUTE_WAIT_FOR) {, }]; next look in 60 s."
  after 60000
}

# DETAILED ROUTING
# A stop on DRT-1231 (a pin without an access point) removes the wires of the nets of the pins that
# it names, and routing runs again; a third stop ends the run. Until attempt 14 a stop removed every
# signal wire, and that whole-design routing kept 125 violations and moved 30,861 other wires.
set drc $::env(REPORTS_DIR)/eco_slew_route_drc.rpt
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
proc log_size {log_file} {
  if {![file exists $log_file]} {
    utl::error FLW 984 "no log file $log_file, where DRT-1231 stops are read"
  }
  return [file size $log_file]
}
set stopped {}
for {set attempt 1} {1} {incr attempt} {
  set offset [log_size $log_file]
  if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
    utl::info FLW 979 "Detailed routing ended on attempt $attempt."
    break
  }
  # the log line naming the pin comes out just before the error
  after 2000
  set again [pin_split_stopped_nets $block $log_file $offset]
  if {![string match *DRT-1231* $message] && [dict size $again] == 0} {
    utl::error FLW 980 "Slew ECO routing stopped: $message"
  }
  if {[dict size $again] == 0} {
    utl::error FLW 985 "Slew ECO routing stopped on DRT-1231, and no pin was read from the log: $message"
  }
  if {$attempt == 3} {
    utl::error FLW 981 "Slew ECO routing stopped on DRT-1231 in each of 3 attempts: $message"
  }
  utl::warn FLW 982 "Slew ECO routing stopped on DRT-1231 in attempt $attempt at nets\
    [join [dict keys $again] {, }]; their wires are removed and routing runs again."
  set stopped [dict merge $stopped $again]
  destroy_wires $again
}

# WIRES KEPT
# The router may also redo a neighbour's wire where it needs the room; those nets are counted.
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
utl::info FLW 983 "Slew ECO: [dict size $touched] nets routed again by the stage, [dict size $split] for pin\
  access ahead of routing and [dict size $stopped] after DRT-1231 stops, $rerouted other nets' wires changed by\
  the router, of [dict size $wires_before]."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
