# How the slew stage (eco_slew.tcl) splits a net's loads, and where it puts the buffer, or the
# driver's clone, that takes the far group. Points are {x y} lists in database units; plain Tcl, so that
# tests/slew_split/run.sh runs it in tclsh.
#
# The cell goes on the line from the driver to the far group's centre, at the point that gives the
# smaller of the two nets' larger half-perimeter: the upstream net (the driver, the near loads and
# the new cell's input; for a clone, the pins of the driver's input net and the clone's input) and
# the new net (the new cell's output and the far loads). The steps along the line are
# slew_split_steps. A cell at the far group's centre, as the stage placed it until make signoff 5,
# leaves the upstream net as long as the far centre is distant: there the driver place29075 kept
# 180 um of wire to the new buffer, whose input read 375.5 ps against the Liberty's 320 ps.

set slew_split_steps 20

# The loads, each a list {handle x y}, split along the longer side of their box at the widest gap
# between the first and the last quarter of them (a cut leaves at least a quarter on each side).
# The group whose centre lies farther from the driver {x y} is the far one. Returns {near far}.
# A cut at the median, as the stage made until make signoff 6, put two of the six loads at x 102 um
# of make signoff 5's net29072 (slices 4 and 0) in the near group with the two beside the driver
# (slice 5), so that the driver's net kept its whole length.
proc slew_split_groups {driver loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set count [llength $sorted]
  set low [expr {max(1, $count / 4)}]
  set high [expr {max($low, $count - $count / 4)}]
  set cut $low
  set widest -1
  for {set k $low} {$k <= $high} {incr k} {
    set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  set first [lrange $sorted 0 [expr {$cut - 1}]]
  set second [lrange $sorted $cut end]
  lassign $driver driver_x driver_y
  lassign [slew_split_centre $first] first_x first_y
  lassign [slew_split_centre $second] second_x second_y
  if {abs($first_x - $driver_x) + abs($first_y - $driver_y) > abs($second_x - $driver_x) + abs($second_y - $driver_y)} {
    return [list $second $first]
  }
  return [list $first $second]
}

proc slew_split_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc slew_split_hpwl {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# start: the driver's point; far: the far group's centre; upstream: the points that stay on the
# upstream net; far_points: the far loads. Returns {x y upstream_hpwl new_hpwl}.
proc slew_split_point {start far upstream far_points} {
  lassign $start start_x start_y
  lassign $far far_x far_y
  set best {}
  for {set step 0} {$step <= $::slew_split_steps} {incr step} {
    set x [expr {$start_x + round(($far_x - $start_x) * $step / double($::slew_split_steps))}]
    set y [expr {$start_y + round(($far_y - $start_y) * $step / double($::slew_split_steps))}]
    set up [slew_split_hpwl [concat $upstream [list [list $x $y]]]]
    set down [slew_split_hpwl [concat $far_points [list [list $x $y]]]]
    set cost [list [expr {max($up, $down)}] [expr {$up + $down}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
        ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
      set best [list {*}$cost $x $y $up $down]
    }
  }
  return [lrange $best 2 end]
}
