source [file join [file dirname [info script]] .. flow lib engine_ports.tcl]

set database $::env(ENGINE_CHECK_DB)
set config $::env(ENGINE_CONFIG)
read_db $database
puts "Checking $database and $config"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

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

# SETTINGS
set settings {}
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
set problems {}
foreach {name expected} {MAX_ROUTING_LAYER M7 MIN_ROUTING_LAYER M2} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    lappend problems "$name is not $expected"
  }
}
report_item "routing layer settings" $problems

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reduction_slice"} {
    lappend slices $inst
  }
}
set problems {}
if {[llength $slices] != 8} {
  lappend problems "[llength $slices] slices, not 8"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box yMin] >= $middle_y} {
    lappend north $inst
    set wanted R0
  } else {
    lappend south $inst
    set wanted MX
  }
  if {[$inst getOrient] ne $wanted} {
    lappend problems "[$inst getName] is [$inst getOrient] in the [expr {$wanted eq "R0" ? "north" : "south"}] row, not $wanted"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
}
report_item "slice rows and orientation" $problems

# Pins of the slice master on its south edge, so that R0 and MX turn them to the spine
set problems {}
if {[llength $slices]} {
  set master [[lindex $slices 0] getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > 0 || [[$box getTechLayer] getName] ne "M5"} {
          lappend problems "[$mterm getName] is not on M5 at the slice's south edge"
        }
      }
    }
  }
}
report_item "slice pin edge" $problems

# COLUMNS, CHANNELS, STRIPS AND SPINE
set problems {}
set north [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north]
set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south]
if {[llength $north] == 4 && [llength $south] == 4} {
  foreach upper $north lower $south {
    if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
      lappend problems "[$upper getName] and [$lower getName] don't share a column"
    }
  }
  for {set column 1} {$column < 4} {incr column} {
    set channel [um [expr {[[[lindex $north $column] getBBox] xMin] - [[[lindex $north [expr {$column - 1}]] getBBox] xMax]}]]
    puts [format "figure channel_%d_um %.3f" $column $channel]
    if {$channel > 12.0 || $channel <= 0} {
      lappend problems [format "channel %d is %.3f um" $column $channel]
    }
  }
  set west_strip [um [expr {[[[lindex $north 0] getBBox] xMin] - [$die xMin]}]]
  set east_strip [um [expr {[$die xMax] - [[[lindex $north 3] getBBox] xMax]}]]
  set spine [um [expr {[[[lindex $north 0] getBBox] yMin] - [[[lindex $south 0] getBBox] yMax]}]]
  puts [format "figure west_strip_um %.3f" $west_strip]
  puts [format "figure east_strip_um %.3f" $east_strip]
  puts [format "figure spine_um %.3f" $spine]
  foreach {name width low high} [list "west strip" $west_strip 18 25 "east strip" $east_strip 18 25 spine $spine 70 90] {
    if {$width < $low || $width > $high} {
      lappend problems [format "%s is %.3f um, outside %d to %d um" $name $width $low $high]
    }
  }
} else {
  lappend problems "rows of [llength $north] and [llength $south] slices"
}
report_item "columns, channels, strips and spine" $problems

# Slice pins on the top's M5 tracks
set problems {}
set m5 [$tech findLayer M5]
set grid [$block findTrackGrid $m5]
set tracks {}
foreach x [$grid getGridX] {
  dict set tracks $x 1
}
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $tracks $centre]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] at x [um $centre] is off the M5 tracks"
      break
    }
  }
}
report_item "slices on the track grid" $problems

# M1 to M6 over the slices, closed by the slice's obstructions (all but its empty margin) or by
# routing blockages
set problems {}
if {[llength $slices]} {
  set master [[lindex $slices 0] getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set covered 0.0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer} {
        set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
      }
    }
    if {$covered < 0.95 * $area} {
      set blocked 0
      foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer} {
          incr blocked
        }
      }
      if {$blocked < [llength $slices]} {
        lappend problems [format "%s is %.0f%% obstructed in the slice and has %d blockages" $layer [expr {100 * $covered / $area}] $blocked]
      }
    }
  }
}
report_item "slices closed on M1 to M6" $problems

# PINS
set problems {}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set south_spans {}
foreach inst $south {
  lappend south_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$port getBPins]]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[string match trn_* $name]} {
    set side west
    set on [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match dma_* $name]} {
    set side east
    set on [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side south
    set on [expr {[$box yMin] == [$die yMin]}]
    foreach span $south_spans {
      lassign $span from to
      if {[$box xMax] > $from && [$box xMin] < $to} {
        lappend problems "$name is under a south slice"
      }
    }
  }
  if {!$on} {
    lappend problems "$name is not on the $side edge"
  }
  if {[$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    lappend problems "$name is on [$layer getName]"
  }
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $die_middle)}]]
if {$clock_offset > 0.5} {
  lappend problems [format "clk is %.3f um from the middle of the south edge" $clock_offset]
}
report_item "pin sides" $problems

# SUPPLY LAYERS
set problems {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
report_item "supply layers" $problems

# SUPPLY GRID
# Only before placement, since standard cells off their rows would show as unconnected.
set placed 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
    incr placed
  }
}
if {!$placed} {
  set problems {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend problems "$net: $message"
    }
  }
  report_item "supply grid" $problems
}

# PORT REGISTERS
# Only once standard cells are placed. Every transport and DMA port has a register of its own.
if {$placed} {
  set problems {}
  set worst 0.0
  set checked 0
  foreach prefix {trn_ dma_} {
    foreach port [ports_by_position $prefix] {
      lassign [pin_centre $port] x y
      set group [port_register_group $port]
      if {![llength $group]} {
        lappend problems "[$port getName] has no register within four cells"
      }
      foreach inst $group {
        if {![is_register $inst]} {
          continue
        }
        set box [$inst getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
        set worst [expr {max($worst, $distance)}]
        incr checked
        if {$distance > 20.0} {
          lappend problems [format "%s is %.1f um from %s" [$inst getName] $distance [$port getName]]
        }
      }
    }
  }
  puts [format "figure port_registers %d" $checked]
  puts [format "figure port_register_reach_um %.2f" $worst]
  report_item "port registers within 20 um of their pins" $problems
}

if {$failures} {
  puts "FAIL: $failures checks"
  exit 1
}
puts "PASS"
