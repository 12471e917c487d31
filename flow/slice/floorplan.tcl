source $::env(SLICE_LIB_DIR)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# SRAM PAIRS
# Banks 0 and 1 face each other across a channel centred at a quarter of the core width, banks 2
# and 3 at three quarters. The SRAM pins are on the left edge, so the west SRAM of each pair is
# mirrored about the y axis to turn its pins towards the channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] != 4} {
  utl::error FLW 931 "expected 4 fakeram_256x64 instances, found [llength $srams]"
}

# place_macro snaps the SRAM pins to the nearest M4 track, which may lift the SRAM past the core
# edge. Aiming one track lower keeps it inside.
set channel $::env(SLICE_SRAM_CHANNEL)
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set pair 0
foreach {west east} $srams {
  set master [$west getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set centre [expr {$core_left + (2 * $pair + 1) * $core_width / 4.0}]
  set y [expr {$core_top - $height - $track}]
  place_macro -macro_name [$west getName] -location [list [expr {$centre - $channel / 2.0 - $width}] $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$centre + $channel / 2.0}] $y] -orientation R0
  incr pair
}

# CHANNEL CENTRES
set channels {}
foreach {west east} $srams {
  lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
}
lassign $channels west_channel east_channel
set middle [expr {($core_left + $core_right) / 2.0}]

# PIN GROUPS
# Bank commands sit under the channel of their SRAM pair, where the bank registers are. The
# operand, sum and output select commands feed all four adders and sit at the middle with the
# clock and scan ports. Data lanes are interleaved bit by bit so that each bit's input register,
# output mux and output register stay together, low half (adders 0 and 2) to the west and high
# half (adders 1 and 3) to the east.
proc bank_command {bank} {
  return [concat "bank_enable\[$bank\]" "bank_write\[$bank\]" "bank_write_dma\[$bank\]" \
    [bus_bits bank_address [expr {8 * $bank}] [expr {8 * $bank + 7}]]]
}

proc lane_bits {first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins "rx_word\[$bit\]" "dma_word\[$bit\]" "tx_word\[$bit\]" "hw_word\[$bit\]"
  }
  return $pins
}

set west_command [concat [bank_command 0] [bank_command 1]]
set east_command [concat [bank_command 2] [bank_command 3]]
set centre_command [concat \
  [bus_bits operand_load 0 2] [bus_bits operand_bank 0 5] [bus_bits operand_write_index 0 5] \
  [bus_bits operand_read_index 0 5] sum_start sum_bf16 [bus_bits sum_write_index 0 2] \
  [bus_bits scan_in 0 3] scan_en clk [bus_bits scan_out 0 3] \
  [bus_bits sum_read_index 0 2] [bus_bits tx_select 0 1] [bus_bits tx_bank 0 1] \
  [bus_bits hw_select 0 1] [bus_bits hw_bank 0 1]]

# PIN PLACEMENT
# Command pins are packed at four M5 tracks; lanes spread over what is left of each half.
set command_pitch 0.192
set gap 1.0
set first [expr {$core_left + $gap}]
set last [expr {$core_right - $gap}]
set half_west [expr {[llength $west_command] * $command_pitch / 2.0}]
set half_east [expr {[llength $east_command] * $command_pitch / 2.0}]
set half_centre [expr {[llength $centre_command] * $command_pitch / 2.0}]

place_edge_pins $west_command south M5 [expr {$west_channel - $half_west}] [expr {$west_channel + $half_west}]
place_edge_pins $centre_command south M5 [expr {$middle - $half_centre}] [expr {$middle + $half_centre}]
place_edge_pins $east_command south M5 [expr {$east_channel - $half_east}] [expr {$east_channel + $half_east}]

place_edge_pins [lane_bits 0 15] south M5 $first [expr {$west_channel - $half_west - $gap}]
place_edge_pins [lane_bits 16 31] south M5 [expr {$west_channel + $half_west + $gap}] [expr {$middle - $half_centre - $gap}]
place_edge_pins [lane_bits 32 47] south M5 [expr {$middle + $half_centre + $gap}] [expr {$east_channel - $half_east - $gap}]
place_edge_pins [lane_bits 48 63] south M5 [expr {$east_channel + $half_east + $gap}] $last
