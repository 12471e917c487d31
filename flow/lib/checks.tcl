# Sources an SDC and returns every object query in it that matched nothing.
proc read_sdc_strict {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  set ::sdc_unmatched {}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [::strict_QUERY {*}$args]
      if {[llength $objects] == 0} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $objects
    }]
  }

  set failed [catch {uplevel #0 [list source $sdc_file]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$sdc_file: $message"
  }
  return $::sdc_unmatched
}

# Lines that check_setup reports: unconstrained endpoints, unclocked registers, ports without a
# delay, loops and the rest.
proc timing_setup_problems {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
      -multiple_clock -loops -generated_clocks
  }
  return [lsearch -all -inline -not -regexp [split [string trim $text] "\n"] {^\s*$}]
}

# Macros that are not fixed, leave the core, sit off the manufacturing grid, overlap each other
# or stand on placement rows.
proc macro_problems {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] > 0 && [boxes_overlap $box [$other getBBox]]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      if {[boxes_overlap $box [$row getBBox]]} {
        lappend problems "$name stands on row [$row getName]"
        break
      }
    }
  }
  return $problems
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Supply pins of instances that are on no supply net, and what check_power_grid finds on each net.
proc supply_problems {nets} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
      }
    }
  }

  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend problems "$net: $message"
    }
  }
  return $problems
}
