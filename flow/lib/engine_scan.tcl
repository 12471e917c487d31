source [file join [file dirname [info script]] scan.tcl]

# The port that clocks inst, traced back from its CLK pin through clock gates, buffers and
# inverters, or an empty string when the trace ends elsewhere.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 32} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Replaces every flop that has a scan twin by that twin, keeping its name, place and nets, and
# ties its scan enable to enable_port. Flops whose names match skip (synchronizer stages) and
# flops with an asynchronous reset, which have no twin, stay as they are.
proc swap_engine_scan_flops {enable_port skip} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  set plain {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {[regexp $skip [$inst getName]] || [string match DFFASR* [$master getName]]} {
      incr kept
      continue
    }
    if {$twin eq ""} {
      lappend plain "[$inst getName] ([$master getName])"
      continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
  }

  if {[llength $plain]} {
    utl::error FLW 961 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  utl::info FLW 962 "Swapped $swapped flops for scan flops, kept $kept synchronizer and reset flops."
}

# Stitches the scan flops that clock_name clocks into the chains listed, by location: the flops
# are cut into one vertical band a chain, and each band is walked in rows of row_step um, in
# alternating directions. Patterns take the chain number, and an output port without a buffer of
# its own gets one of buffer_cell.
proc stitch_clock_chains {clock_name chains max_length input_pattern output_pattern buffer_cell {row_step 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    if {[clock_port $inst] ne $clock_name} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set total [llength $flops]
  set count [llength $chains]
  if {$total > $count * $max_length} {
    utl::error FLW 963 "$total scan flops on $clock_name exceed $count chains of $max_length"
  }
  set flops [lsort -real -index 1 $flops]
  set length [expr {($total + $count - 1) / $count}]

  set band_index 0
  foreach chain $chains {
    set band [lrange $flops [expr {$band_index * $length}] [expr {($band_index + 1) * $length - 1}]]
    incr band_index
    set rows {}
    foreach flop $band {
      dict lappend rows [expr {int([lindex $flop 2] / $row_step)}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set members [lsort -real -index 1 [dict get $rows $row]]
      if {!$forward} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set forward [expr {!$forward}]
    }

    set previous [port_net [format $input_pattern $chain]]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[regsub -all {[][./$]} [$inst getName] _]_scan"]
        $output connect $net
      }
      set previous [$output getNet]
    }
    connect_scan_output [format $output_pattern $chain] $previous [lindex $order end 0] $buffer_cell
    utl::info FLW 964 "Scan chain $chain on $clock_name: [llength $order] flops."
  }
}
