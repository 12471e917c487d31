# Wires that end on a pin at a global-routing cell line (DRT-1231 ahead of an ECO's routing).
#
# The detailed router raises DRT-1231 ("Pin ... does not have access point") when a routing
# worker holds a wire end that lies on a pin's shape but none of that pin's access points
# (FlexDRWorker::initNet_term_helper). Worker boxes are built from global-routing cells, so this
# happens where an old wire was cut at a cell line that crosses the pin. On the timing ECO's
# result, _14155_ reaches u_host_write.stage_chunk[0][1]/SI (SDFHx1, whose SI pin has an M2 shape
# from x 412.001 to 412.124 um) on M2 in two pieces that meet at x 412.110 um, a cell line, while
# the pin's access point lies at x 412.029 um: in the third pass, whose workers start at that line,
# routing stopped there (ECO attempts 8, 9, 11 and 14, the yield ECO of make signoff 1).
#
# pin_split_nets returns, as a dict of name to net, every signal net with a wire segment that ends
# on a cell line inside one of its own pins' shapes on the segment's layer (instance pins in any
# orientation, and ports). Points where the wire has a via are left out: the router sets its vias
# on access points. Their wires are removed ahead of detailed routing, and the router connects
# them again at the access points that it computes. The test is wider than the router's (any cell
# line, any pass), so it may take a few nets more than needed, and none fewer.

proc pin_split_lines {lines low high} {
  # true when a line of the sorted list lies within [low, high]
  set index [lsearch -sorted -integer -bisect $lines $high]
  return [expr {$index >= 0 && [lindex $lines $index] >= $low}]
}

# The shapes of an instance pin in the block's coordinates, as {layer x0 y0 x1 y1}.
proc pin_split_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch -- $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {
          utl::error FLW 965 "pin_split_shapes: [$inst getName] has orientation $orient."
        }
      }
      lappend shapes [list [$layer getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
        [expr {$left + $x1}] [expr {$bottom + $y1}]]
    }
  }
  return $shapes
}

proc pin_split_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 960 "pin_split_nets: the block has no global-routing cell grid."
  }
  set xs [lsort -integer -unique [$grid getGridX]]
  set ys [lsort -integer -unique [$grid getGridY]]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    utl::error FLW 961 "pin_split_nets: the cell grid has [llength $xs] x and [llength $ys] y lines."
  }
  set on_x {}
  foreach x $xs {
    dict set on_x $x 1
  }
  set on_y {}
  foreach y $ys {
    dict set on_y $y 1
  }
  set found {}
  set candidates 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # pin shapes of the net that meet a cell line
    set shapes {}
    set all {}
    foreach iterm [$net getITerms] {
      lappend all {*}[pin_split_shapes $iterm]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend all [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach shape $all {
      lassign $shape layer x0 y0 x1 y1
      if {[pin_split_lines $xs $x0 $x1] || [pin_split_lines $ys $y0 $y1]} {
        lappend shapes $shape
      }
    }
    if {[llength $shapes] == 0} {
      continue
    }
    incr candidates
    # segment ends on cell lines, and via points
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set points {}
    set vias {}
    set last ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set last [list $x $y]
        if {[dict exists $on_x $x] || [dict exists $on_y $y]} {
          lappend points [list $layer $x $y]
        }
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        if {$last ne ""} {
          dict set vias $last 1
        }
      }
    }
    set hit 0
    foreach point $points {
      lassign $point layer x y
      if {[dict exists $vias [list $x $y]]} {
        continue
      }
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  utl::info FLW 962 "Pin access: [dict size $found] nets have a wire end on a routing-cell line inside a pin\
    shape of their own ($candidates nets have a pin shape across such a line); their wires are routed again."
  return $found
}

# The pins that a DRT-1231 stop names in the log after offset, as a dict of net name to net.
proc pin_split_stopped_nets {block log_file offset} {
  set channel [open $log_file]
  seek $channel $offset
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [file dirname $pin]
    set term [file tail $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 963 "DRT-1231 names $pin, whose instance is not in the block."
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 964 "DRT-1231 names $pin, which has no net."
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}
