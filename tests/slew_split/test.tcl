# Cases for slew_split_groups and slew_split_point; coordinates in um, as database units of 1000
# per um.
source [lindex $argv 0]
proc um {x y} { list [expr {round($x * 1000)}] [expr {round($y * 1000)}] }
proc load {name x y} { concat [list $name] [um $x $y] }
set failed 0
proc expect {name ok} {
  if {$ok} { puts "pass: $name" } else { puts "FAIL: $name"; incr ::failed }
}
proc names {loads} { lsort [lmap load $loads {lindex $load 0}] }
proc points {loads} { lmap load $loads {lrange $load 1 2} }
# bound: the new cell's input no farther from the driver than `share` of the driver's distance to
# the far centre, and the new net's half-perimeter within that share plus the far group's own
proc within {driver far near far_points point share} {
  set distance [slew_split_hpwl [list $driver $far]]
  set input [slew_split_hpwl [list $driver $point]]
  set down [slew_split_hpwl [concat $far_points [list $point]]]
  return [expr {$input <= $share * $distance && $down <= $share * $distance + [slew_split_hpwl $far_points]}]
}
# The stage's former rule: a cut at the median, the new cell at the far group's centre
proc median_groups {driver loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$cut - 1}]]
  set second [lrange $sorted $cut end]
  lassign $driver dx dy
  lassign [slew_split_centre $first] ax ay
  lassign [slew_split_centre $second] bx by
  if {abs($ax - $dx) + abs($ay - $dy) > abs($bx - $dx) + abs($by - $dy)} { return [list $second $first] }
  return [list $first $second]
}

# 1. net29072 of make signoff 5's and 6's timing ECO (the same database in both): driver place29075
#    (BUFx24 SLVT) at (280.5, 108.4) um, extracted slews at SS of 72.6 ps at slice 5's pins beside
#    it and 386.6 to 411.9 ps at slices 4 and 0, 178 um away.
set driver [um 280.5 108.4]
set loads [list [load s5_2 278.7 84.7] [load s5_0 278.3 84.7] [load s4_4 102.8 84.7] [load s4_2 102.4 84.7] \
  [load s4_0 102.0 84.7] [load s0_4 102.8 165.0] [load s0_2 102.4 165.0] [load s0_0 102.0 165.0]]
lassign [slew_split_groups $driver $loads] near far
expect "net29072, slice 5's pins near, slices 4 and 0 far" \
  [expr {[names $near] eq {s5_0 s5_2} && [names $far] eq {s0_0 s0_2 s0_4 s4_0 s4_2 s4_4}}]
set far_centre [slew_split_centre $far]
set upstream [concat [list $driver] [points $near]]
lassign [slew_split_point $driver $far_centre $upstream [points $far]] x y up down
puts [format "net29072: new cell at (%.1f, %.1f) um, upstream %.1f um, new net %.1f um" \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$up / 1000.0}] [expr {$down / 1000.0}]]
expect "net29072, the split within the bound" \
  [within $driver $far_centre [points $near] [points $far] [list $x $y] 0.7]
lassign [median_groups $driver $loads] old_near old_far
expect "net29072, the former rule (median cut, cell at the far centre) over the bound: the check fails on it" \
  [expr {![within $driver [slew_split_centre $old_far] [points $old_near] [points $old_far] [slew_split_centre $old_far] 0.7]}]

# 2. net34076 of the same database, an enable net of 20 clock-gate loads from x 370 to 487 um, its
#    driver load_slew34079 at the west end (365.7, 90.9) um: the kind the stage was first written for.
set driver [um 365.7 90.9]
set loads {}
foreach {x y} {370.1 89.5 381.1 87.9 387.5 89.0 413.7 87.9 389.7 87.3 386.0 88.4 399.0 88.4 405.2 89.0
               419.3 87.1 429.6 90.0 440.2 89.8 450.0 95.7 458.4 93.0 371.6 89.0 471.8 91.7 486.6 89.0
               449.4 96.8 460.8 98.1 453.1 98.4 459.4 98.1} {
  lappend loads [load g$x $x $y]
}
lassign [slew_split_groups $driver $loads] near far
expect "enable net, at least a quarter of the loads in each group" \
  [expr {[llength $near] >= 5 && [llength $far] >= 5}]
set far_centre [slew_split_centre $far]
lassign [slew_split_point $driver $far_centre [concat [list $driver] [points $near]] [points $far]] x y up down
puts [format "enable net: new cell at (%.1f, %.1f) um, upstream %.1f um, new net %.1f um" \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$up / 1000.0}] [expr {$down / 1000.0}]]
set span [expr {(486.6 - 365.7 + 98.4 - 87.1) * 1000}]
expect "enable net, both nets within 0.7 of the whole net's half-perimeter" \
  [expr {$up <= 0.7 * $span && $down <= 0.7 * $span}]

# 3. A far group beside the driver: the cell stays between them, never beyond the far centre.
set driver [um 10 10]
set far_points [list [um 12 10] [um 14 12]]
set far [um 13 11]
lassign [slew_split_point $driver $far [list $driver [um 9 9]] $far_points] x y up down
expect "short net, cell between the driver and the far centre" \
  [expr {$x >= 10000 && $x <= 13000 && $y >= 10000 && $y <= 11000}]

if {$failed} { puts "slew_split: FAIL, $failed cases"; exit 1 }
puts "slew_split: PASS"
