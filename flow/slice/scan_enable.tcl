set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set cluster_size 24

# Splits a list of {iterm x y} into the given number of parts of about equal size, each cut made
# across the longer side of the group's bounding box.
proc split_loads {loads parts} {
  if {$parts == 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $loads] * $first_parts / $parts}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_loads [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# NETS OF THE ENABLE
set nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# CLUSTERS
set added 0
foreach net $nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $loads]
  if {$total <= $cluster_size} {
    continue
  }

  set parts [expr {($total + $cluster_size - 1) / $cluster_size}]
  foreach cluster [split_loads $loads $parts] {
    incr added
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$added]
    set output [odb::dbNet_create $block scan_enable_net_$added]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster] - [$buffer_master getWidth] / 2}]
    set y [expr {$sum_y / [llength $cluster] - [$buffer_master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 946 "Scan enable net [$net getName]: $total loads split into $parts clusters."
}
utl::info FLW 947 "Scan enable: $added cluster buffers added, [llength $nets] nets in the tree."
detailed_placement

# SETUP ON THE ENABLE
# The flow times scan_en at the functional period, while sign-off holds it at 0 in func and times
# it at the 10 ns shift period in shift. Repair after global routing in slice route 7 took out one
# of its buffers for setup at a clock gate's SE pin and left 104 pins on the survivor, so the flow
# keeps only the hold checks from the port.
set_false_path -setup -from [get_ports scan_en]
