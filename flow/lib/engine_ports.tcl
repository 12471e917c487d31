# A flop or latch of the kit, by its clock pin. Clock gates have one too and are left out.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# Ports whose names start with prefix, in the order of their pins along the edge.
proc ports_by_position {prefix} {
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $prefix* [$port getName]] && [llength [$port getBPins]]} {
      lassign [pin_centre $port] x y
      lappend ports [list $port [expr {$x + $y}]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]
}

proc pin_centre {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port's register and the cells between it and the pin: up to four cells, through nets of
# at most four loads, such as a port buffer, an inverter behind a flop's QN or a handshake
# output's reset gate. Wider nets, such as a reset, are shared logic and are not followed, but a
# register is always taken, since its output may also feed its own enable or a scan chain.
proc port_register_group {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found [port_path_cells $net [expr {[$port getIoType] eq "INPUT"}] 4]
  if {![llength [lsearch -all -inline -exact [lmap inst $found {is_register $inst}] 1]]} {
    return {}
  }
  return $found
}

proc driven_by_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc port_path_cells {net forward depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$forward && ![$iterm isInputSignal]} {
      continue
    }
    if {!$forward && ![$iterm isOutputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend cells $inst
      continue
    }
    if {$depth <= 1} {
      continue
    }
    set path {}
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || $other_net eq $net} {
        continue
      }
      set narrow [expr {[llength [$other_net getITerms]] <= 5}]
      if {$forward && [$other isOutputSignal] && $narrow} {
        lappend path {*}[port_path_cells $other_net 1 [expr {$depth - 1}]]
      }
      if {!$forward && [$other isInputSignal] && ($narrow || [driven_by_register $other_net])} {
        lappend path {*}[port_path_cells $other_net 0 [expr {$depth - 1}]]
      }
    }
    if {[llength $path]} {
      lappend cells $inst {*}$path
    }
  }
  return $cells
}

# Free stretches of every row inside region {x1 y1 x2 y2} (database units), as a list of
# {origin_x y site_width orient spans} with spans {{from to} ...}.
proc free_row_spans {region} {
  lassign $region left bottom right top
  set block [ord::get_db_block]
  set rows {}
  set keys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set key [$box yMin],[$box xMin]
    dict lappend keys [$box yMin] $key
    dict set rows $key [list [lindex [$row getOrigin] 0] [$box yMin] [[$row getSite] getWidth] [$row getOrient] \
      [list [list [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]]]]
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    if {![dict exists $keys [$box yMin]]} {
      continue
    }
    foreach key [dict get $keys [$box yMin]] {
      dict set rows $key [occupy [dict get $rows $key] [$box xMin] [$box xMax]]
    }
  }
  return [dict values $rows]
}

proc occupy {row from to} {
  set spans {}
  foreach span [lindex $row 4] {
    lassign $span a b
    if {$to <= $a || $from >= $b} {
      lappend spans $span
      continue
    }
    if {$from > $a} {
      lappend spans [list $a $from]
    }
    if {$to < $b} {
      lappend spans [list $to $b]
    }
  }
  return [lreplace $row 4 4 $spans]
}

# Places inst on the free site nearest (x, y), at most reach away (Manhattan, cell centre), and
# takes that site from the rows. Returns 0 when nothing fits within reach.
# A spacing (database units) leaves that much of the row free to the cell's right.
proc place_near {rows_name inst x y reach {spacing 0}} {
  upvar 1 $rows_name rows
  set master [$inst getMaster]
  set width [$master getWidth]
  set half_height [expr {[$master getHeight] / 2}]
  set best {}
  set best_distance [expr {$reach + 1}]
  set index 0
  foreach row $rows {
    lassign $row origin row_y site orient spans
    set dy [expr {abs($row_y + $half_height - $y)}]
    if {$dy < $best_distance} {
      foreach span $spans {
        lassign $span a b
        set first [expr {int(ceil(double($a - $origin) / $site))}]
        set last [expr {int(floor(double($b - $width - $spacing - $origin) / $site))}]
        if {$first > $last} {
          continue
        }
        set k [expr {min($last, max($first, round(double($x - $width / 2 - $origin) / $site)))}]
        set position [expr {$origin + $k * $site}]
        set distance [expr {abs($position + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $position $row_y $orient]
        }
      }
    }
    incr index
  }
  if {![llength $best]} {
    return 0
  }

  lassign $best index position row_y orient
  $inst setOrient $orient
  $inst setLocation $position $row_y
  lset rows $index [occupy [lindex $rows $index] $position [expr {$position + $width + $spacing}]]
  return 1
}
