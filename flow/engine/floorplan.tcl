source $::env(ENGINE_LIB_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# SLICES
# Slice i carries bits 64i to 64i+63 and stands in column i mod 4, counted from the west. Slices 0
# to 3 form the north row in R0 and slices 4 to 7 the south row mirrored about the x axis, so that
# every slice's pin edge faces the spine.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reduction_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8 || [lindex $slices 0 0] != 0 || [lindex $slices end 0] != 7} {
  utl::error FLW 941 "expected slices 0 to 7, found [lmap entry $slices {lindex $entry 0}]"
}

set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(ENGINE_CHANNEL)
set strip [expr {($core_width - 4 * $slice_width - 3 * $channel) / 2.0}]
set spine [expr {$core_height - 2 * $slice_height}]
if {$strip < $::env(ENGINE_STRIP_MIN)} {
  utl::error FLW 942 [format "slices of %.2f um with %.2f um channels leave %.2f um strips" $slice_width $channel $strip]
}
utl::info FLW 943 [format "Slice %.3f x %.3f um, channels %.2f um, strips %.2f um, spine %.2f um" \
  $slice_width $slice_height $channel $strip $spine]

foreach entry $slices {
  lassign $entry index inst
  set x [expr {$core_left + $strip + ($index % 4) * ($slice_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_bottom + $core_height - $slice_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
  }
}

# Column edges as placed, for the pins below
set column_left {}
set column_right {}
foreach entry [lrange $slices 0 3] {
  set box [[lindex $entry 1] getBBox]
  lappend column_left [expr {double([$box xMin]) / $dbu}]
  lappend column_right [expr {double([$box xMax]) / $dbu}]
}

# WEST AND EAST PINS
# Lanes of the north row take the north half of the edge and lanes of the south row the south
# half, with input and output bits interleaved so that both port registers of a bit sit side by
# side. The sideband ports sit at the middle, level with the spine and the dispatch logic.
proc lane_pins {input output first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins "$input\[$bit\]" "$output\[$bit\]"
  }
  return $pins
}

proc sideband_pins {prefix data_ports} {
  set pins {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    regsub {\[\d+\]$} $name {} base
    if {[string match $prefix* $name] && $base ni $data_ports} {
      lappend pins $name
    }
  }
  return [lsort -dictionary $pins]
}

set edge_gap 1.0
set west_pins [concat \
  [lane_pins trn_rx_tdata trn_tx_tdata 256 511] \
  [sideband_pins trn_ {trn_rx_tdata trn_tx_tdata}] \
  [lreverse [lane_pins trn_rx_tdata trn_tx_tdata 0 255]]]
place_edge_pins $west_pins west M4 $edge_gap [expr {$die_height - $edge_gap}]

set east_pins [concat \
  [lane_pins dma_rd_tdata dma_wr_tdata 256 511] \
  [sideband_pins dma_ {dma_rd_tdata dma_wr_tdata}] \
  [lreverse [lane_pins dma_rd_tdata dma_wr_tdata 0 255]]]
place_edge_pins $east_pins east M4 $edge_gap [expr {$die_height - $edge_gap}]

# SOUTH PINS
# The south row covers the south edge except for the channels. The centre channel takes clk at
# the middle of the edge, with the resets and the AHB port on either side, and the clock climbs
# this channel to the spine. The side channels take the scan ports, each chain's input beside its
# output. The chains of the west columns and the first half of the top's own chains go to the
# west channel, the rest to the east channel.
set pin_clearance 1.0
proc chain_pins {chains} {
  set pins {}
  foreach chain $chains {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

proc slice_chains {slices} {
  set chains {}
  foreach slice $slices {
    for {set k 0} {$k < 4} {incr k} {
      lappend chains [expr {4 * $slice + $k}]
    }
  }
  return $chains
}

set centre_pins [concat fclk frst_n ahb_hsel ahb_hready ahb_hwrite [bus_bits ahb_htrans 0 1] \
  [bus_bits ahb_hsize 0 2] [bus_bits ahb_haddr 0 11] [bus_bits ahb_hwdata 0 31] \
  [bus_bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp ahb_irq rst_n]
set middle [expr {[llength $centre_pins] / 2}]
set centre_pins [linsert $centre_pins $middle clk]
set half_span [expr {min($die_width / 2.0 - [lindex $column_right 1], [lindex $column_left 2] - $die_width / 2.0) - $pin_clearance}]
set pitch [expr {2.0 * $half_span / ([llength $centre_pins] - 1)}]
set half_span [expr {$pitch * $middle}]
place_edge_pins $centre_pins south M5 [expr {$die_width / 2.0 - $half_span}] [expr {$die_width / 2.0 + $half_span}]

set west_channel_pins [concat scan_en [chain_pins [slice_chains {0 4 1 5}]] [chain_pins {32 33 34 35 36 37 38 39 40 41 42 43}]]
place_edge_pins $west_channel_pins south M5 \
  [expr {[lindex $column_right 0] + $pin_clearance}] [expr {[lindex $column_left 1] - $pin_clearance}]

set east_channel_pins [concat test_mode [chain_pins [slice_chains {2 6 3 7}]] [chain_pins {44 45 46 47 48 49 50 51 52 53 54 55}]]
place_edge_pins $east_channel_pins south M5 \
  [expr {[lindex $column_right 2] + $pin_clearance}] [expr {[lindex $column_left 3] - $pin_clearance}]

# EDGE MARGINS
# Nets between a channel's outer end and a strip ran 170 to 190 um along the margin beside a slice
# on M2, at 46 ohm/um, and missed the slew limit. The margin beside each slice is closed to M2 and
# M3, so such runs take M4 or M6.
set tech [ord::get_db_tech]
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  if {[lindex $entry 0] < 4} {
    set margin_box [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  } else {
    set margin_box [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  foreach layer {M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$margin_box
  }
}

# UNPLACED PINS
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 944 "ports without a pin: [join [lrange $unplaced 0 9] {, }]"
}

source $::env(ENGINE_FLOW_DIR)/clock.tcl
