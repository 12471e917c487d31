# Cases for slew_split_point; coordinates in um, as database units of 1000 per um.
source [lindex $argv 0]
proc um {x y} { list [expr {round($x * 1000)}] [expr {round($y * 1000)}] }
set failed 0
proc expect {name ok} {
  if {$ok} { puts "pass: $name" } else { puts "FAIL: $name"; incr ::failed }
}
# bound: each net's half-perimeter within this share of the driver's distance to the far centre
# plus the far group's own half-perimeter
proc within {driver far upstream far_points point share} {
  set distance [slew_split_hpwl [list $driver $far]]
  set bound [expr {$share * $distance + [slew_split_hpwl $far_points]}]
  set up [slew_split_hpwl [concat $upstream [list $point]]]
  set down [slew_split_hpwl [concat $far_points [list $point]]]
  return [expr {$up <= $bound && $down <= $bound}]
}

# 1. make signoff 5's net29072: driver place29075 at (280.5, 108.4) um, 8 loads, the far four
#    centred at (102.2, 124.9) um; the near four lie within 20 um of the driver (assumed here: the
#    run's split report is not kept).
set driver [um 280.5 108.4]
set near [list [um 270 112] [um 265 100] [um 290 118] [um 262 108]]
set far_points [list [um 98 120] [um 104 128] [um 100 126] [um 106.8 125.6]]
set far [um 102.2 124.9]
set upstream [concat [list $driver] $near]
lassign [slew_split_point $driver $far $upstream $far_points] x y up down
puts [format "net29072: new cell at (%.1f, %.1f) um, upstream %.1f um, new net %.1f um" \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$up / 1000.0}] [expr {$down / 1000.0}]]
expect "net29072, far centre placement over the bound (the check fails on it)" \
  [expr {![within $driver $far $upstream $far_points $far 0.6]}]
expect "net29072, balanced placement within the bound" \
  [within $driver $far $upstream $far_points [list $x $y] 0.6]

# 2. An enable net of 20 clock-gate loads from x 405 to 532 um, its driver at the west end (403 um):
#    the stage's first case (runs/clean_build_2.rst).
set driver [um 403 200]
set loads {}
for {set i 0} {$i < 20} {incr i} { lappend loads [um [expr {405 + $i * 127.0 / 19}] [expr {195 + ($i % 3) * 4}]] }
set near [lrange $loads 0 9]
set far_points [lrange $loads 10 end]
set far [um [expr {(405 + 127.0 * 10 / 19 + 532) / 2}] 199]
set upstream [concat [list $driver] $near]
lassign [slew_split_point $driver $far $upstream $far_points] x y up down
puts [format "enable net: new cell at (%.1f, %.1f) um, upstream %.1f um, new net %.1f um" \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$up / 1000.0}] [expr {$down / 1000.0}]]
set span [expr {129.0 * 1000}]
expect "enable net, far centre placement leaves the upstream net over 0.6 of the span (the check fails on it)" \
  [expr {[slew_split_hpwl [concat $upstream [list $far]]] > 0.6 * $span}]
expect "enable net, balanced placement within 0.6 of the span on both nets" \
  [expr {$up <= 0.6 * $span && $down <= 0.6 * $span}]

# 3. A far group beside the driver: the cell stays between them, never beyond the far centre.
set driver [um 10 10]
set far_points [list [um 12 10] [um 14 12]]
set far [um 13 11]
lassign [slew_split_point $driver $far [list $driver [um 9 9]] $far_points] x y up down
expect "short net, cell between the driver and the far centre" \
  [expr {$x >= 10000 && $x <= 13000 && $y >= 10000 && $y <= 11000}]

if {$failed} { puts "slew_split: FAIL, $failed cases"; exit 1 }
puts "slew_split: PASS"
