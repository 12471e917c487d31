# Lower bound of the wiring across cut lines at the top's east end, from pin positions: nets with
# pins on both sides of a cut must cross it. Usage: CUT_DB=db.odb openroad -exit cut_demand.tcl
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SLICE OUTLINES
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
if {![llength $boxes]} {
  error "no slice in $::env(CUT_DB)"
}
set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_top [tcl::mathfunc::min {*}[lmap box $boxes {expr {[$box yMin] > $middle ? [$box yMin] : 1e12}}]]
set spine_bottom [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box yMax] < $middle ? [$box yMax] : -1}}]]

# CROSSINGS
set offsets {0 10 20 40 60 80 100 120 160}
foreach offset $offsets {
  set crossing($offset) 0
}
set north 0
set south 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set in_north 0
  set in_south 0
  foreach point $points {
    lassign $point x y
    if {$x > $east && $y > $spine_top} {
      set in_north 1
    }
    if {$x > $east && $y < $spine_bottom} {
      set in_south 1
    }
  }
  if {$in_north && [tcl::mathfunc::min {*}$ys] < $spine_top} {
    incr north
  }
  if {$in_south && [tcl::mathfunc::max {*}$ys] > $spine_bottom} {
    incr south
  }
  foreach offset $offsets {
    set x [expr {$east - $offset * $dbu}]
    if {$left < $x && $right > $x} {
      incr crossing($offset)
    }
  }
}

# TRACKS
# Vertical layers M3, M5 and M7 in the strip, horizontal M2, M4 and M6 in the spine, at the
# global router's 0.25 adjustment.
set strip [expr {double([$core xMax] - $east) / $dbu}]
set spine [expr {double($spine_top - $spine_bottom) / $dbu}]
puts [format "east strip %.1f um wide: %.0f vertical tracks" $strip [expr {0.75 * $strip * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]]
puts "nets from the strip across the spine's edges: $north north, $south south"
puts [format "spine %.1f um high: %.0f horizontal tracks" $spine [expr {0.75 * $spine * (1 / 0.039 + 1 / 0.048 + 1 / 0.064)}]]
foreach offset $offsets {
  puts "nets across the spine $offset um west of its east end: $crossing($offset)"
}
