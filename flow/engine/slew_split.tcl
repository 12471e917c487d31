# Where the slew stage (eco_slew.tcl) puts the buffer, or the driver's clone, that takes the far
# group of a split net's loads. Points are {x y} lists in database units; plain Tcl, so that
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
