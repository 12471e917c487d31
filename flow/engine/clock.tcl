# CLOCK ROOM
# clk climbs the centre channel from the middle of the south edge and runs as a trunk along the
# middle of the spine to both strips and the eight slice clock pins. Partial blockages keep part
# of the spine's middle rows free for the trunk buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set trunk_band 4.0
set trunk_density 60

set south_slices {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && 2 * [$box yMax] < [$die yMax]} {
    lappend south_slices [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set middle [expr {round($die_width / 2.0 * $dbu)}]
set channel_left [$die xMin]
set channel_right [$die xMax]
set channel_top [$die yMin]
foreach slice $south_slices {
  lassign $slice left right top
  if {$right <= $middle} {
    set channel_left [expr {max($channel_left, $right)}]
  } else {
    set channel_right [expr {min($channel_right, $left)}]
  }
  set channel_top [expr {max($channel_top, $top)}]
}

# The centre channel is closed to cells above the rows of the south port buffers. Left partly
# open, it filled with the control registers that the AHB pins pull south, and detailed placement
# could not legalize them.
set buffer_rows 8.0
create_blockage -region [list [expr {double($channel_left) / $dbu}] 0 [expr {double($channel_right) / $dbu}] \
  $buffer_rows] -max_density $trunk_density
create_blockage -region [list [expr {double($channel_left) / $dbu}] $buffer_rows \
  [expr {double($channel_right) / $dbu}] [expr {double($channel_top) / $dbu}]]
create_blockage -region [list 0 [expr {($die_height - $trunk_band) / 2.0}] $die_width \
  [expr {($die_height + $trunk_band) / 2.0}]] -max_density $trunk_density
