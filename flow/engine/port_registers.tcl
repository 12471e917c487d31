source $::env(ENGINE_LIB_DIR)/engine_ports.tcl

# PORT REGISTERS
# Each transport and DMA port has a register beside its pin, transport in the west strip and
# DMA in the east strip. They are placed here, nearest their pins first, on the rows that the
# slice halos leave, and held in place through global placement, so that the placer can't pull
# them towards the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_boxes [$inst getBBox]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set regions [dict create \
  trn_ [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
  dma_ [list $east_edge [$core yMin] [$core xMax] [$core yMax]]]

set reach [expr {round($::env(ENGINE_PORT_REACH) * $dbu)}]
set placed 0
dict for {prefix region} $regions {
  set rows [free_row_spans $region]
  set missing {}
  foreach port [ports_by_position $prefix] {
    set group [port_register_group $port]
    if {![llength $group]} {
      lappend missing [$port getName]
      continue
    }
    lassign [pin_centre $port] x y
    foreach inst $group {
      if {[$inst isFixed]} {
        continue
      }
      if {![place_near rows $inst $x $y $reach]} {
        utl::error FLW 951 "no room within $::env(ENGINE_PORT_REACH) um of [$port getName] for [$inst getName]"
      }
      $inst setPlacementStatus FIRM
      incr placed
    }
  }

  if {[llength $missing]} {
    utl::warn FLW 953 "[llength $missing] $prefix ports have no register within four cells: [join [lrange $missing 0 9] {, }]"
  }
}
utl::info FLW 952 "Placed $placed port register cells beside their pins."

# HOST-WRITE FIFO
# Left to the placer, the FIFO's entries spread over the east half of the spine, and the read
# multiplexer ran up to 370 um to the port register (engine route 3). Held beside their pins in
# the east strip, they crowded it (engine route 4). Held at the spine's east end, they pushed the
# read multiplexers into the strip, so that all 4,096 entry outputs crossed into it (engine route
# 5). Spread from the east end at 60% with their multiplexers, each bit's cells still ran across
# its neighbours', and global routing overflowed across the spine (engine route 8).
# Each bit's entries and read multiplexer are therefore packed into a small block of their own.
# The blocks are tiled at the spine's east end, rows in the order of their pins' heights, so that
# only the bit's write data and its multiplexer output leave the block.
set lower_row [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMax] < ([$core yMin] + [$core yMax]) / 2 ? [$box yMax] : [$core yMin]}}]]
set upper_row [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2 ? [$box yMin] : [$core yMax]}}]]

set entries {}
foreach inst [$block getInsts] {
  if {[regexp {^u_host_write\.g_entry\\?\[\d+\\?\]\.(data|chunk|last)(\\?\[(\d+)\\?\])?\$} [$inst getName] -> field - bit]} {
    set port [dict get {data dma_wr_tdata chunk dma_wr_tuser last dma_wr_tlast} $field]
    if {$bit ne ""} {
      set port "$port\[$bit\]"
    }
    dict lappend entries $port $inst
  }
}

# The cells between a bit's entries and its port register, found backwards from the register's
# D pin. Shared select logic, which reaches no entry, is left to the placer.
proc read_cone {net entries cone_name} {
  upvar 1 $cone_name cone
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  if {$driver in $entries} {
    return 1
  }
  if {[is_register $driver] || [[$driver getMaster] isBlock]} {
    return 0
  }
  if {[dict exists $cone $driver]} {
    return [dict get $cone $driver]
  }
  dict set cone $driver 0
  set reached 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set reached [expr {[read_cone [$iterm getNet] $entries cone] || $reached}]
    }
  }
  dict set cone $driver $reached
  return $reached
}

set bits {}
set area 0
dict for {port bit_entries} $entries {
  set pin [$block findBTerm $port]
  if {$pin eq "NULL"} {
    utl::error FLW 955 "no port $port for [[lindex $bit_entries 0] getName]"
  }
  set register ""
  foreach inst [port_register_group $pin] {
    if {[is_register $inst]} {
      set register $inst
    }
  }
  if {$register eq ""} {
    utl::error FLW 957 "no port register for $port"
  }
  set cone {}
  read_cone [[$register findITerm D] getNet] $bit_entries cone
  set cells [concat [dict keys [dict filter $cone value 1]] $bit_entries]
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  lappend bits [list [lindex [pin_centre $pin] 1] $cells]
}
set bits [lsort -integer -index 0 $bits]

# BLOCK GRID
set fill $::env(ENGINE_FIFO_FILL)
set height [expr {double($upper_row - $lower_row)}]
set width [expr {$area / $fill / $height}]
set rows_of_blocks [expr {max(1, round(sqrt([llength $bits] * $height / $width)))}]
set columns [expr {int(ceil(double([llength $bits]) / $rows_of_blocks))}]
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $rows_of_blocks}]
set reach [expr {round(1.5 * $width)}]
set rows [free_row_spans [list [expr {round($east_edge - $reach)}] $lower_row $east_edge $upper_row]]

set held 0
set index 0
foreach bit $bits {
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  set x [expr {round($east_edge - ($column + 0.5) * $pitch_x)}]
  set y [expr {round($lower_row + ($row + 0.5) * $pitch_y)}]
  foreach inst [lindex $bit 1] {
    set spacing [expr {round([[$inst getMaster] getWidth] * (1.0 / $fill - 1))}]
    if {![place_near rows $inst $x $y $reach $spacing]} {
      utl::error FLW 956 "no room in the spine's east end for [$inst getName]"
    }
    $inst setPlacementStatus FIRM
    incr held
  }
  incr index
}
utl::info FLW 954 [format "Held %d host-write FIFO cells in %d blocks of %.1f x %.1f um, %.1f um from the spine's east end." \
  $held [llength $bits] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$width / $dbu}]]
