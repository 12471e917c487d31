# Places pins evenly from start to end (um) along one die edge, in list order, on the tracks of
# layer. Edges are south and north for a vertical layer, west and east for a horizontal one.
proc place_edge_pins {pins edge layer start end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set routing_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {double([$routing_layer getWidth]) / $dbu}]
  set length [expr {4 * $width}]
  set count [llength $pins]
  if {$count == 0} {
    return
  }

  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set minimum [expr {2.0 * [$routing_layer getPitch] / $dbu}]
  if {$count > 1 && $step < $minimum} {
    utl::error FLW 901 "[llength $pins] pins from $start to $end um on $layer are closer than $minimum um"
  }

  set position $start
  foreach pin $pins {
    switch $edge {
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] ; set size [list $width $length] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] ; set size [list $width $length] }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] ; set size [list $length $width] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] ; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Bit names of a bus port, from its lowest bit to its highest.
proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
