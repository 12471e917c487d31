# CLOCK BRANCH BALANCE (sourced by clock_repair.tcl once the local trees stand)
# Each tap of the trunk and each slice is a branch. A tap's arrival is the mean arrival at its
# registers; a slice's is the arrival at its clock pin plus the slice's own insertion delay, as its
# sign-off measured it (ENGINE_SLICE_LATENCY_PS, slow corner). Branches that come early are
# delayed by chains of trunk buffers ahead of their tap or slice pin, so that all meet the latest.
# Needs the SDC read, clocks propagated and parasitics estimated.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(ENGINE_TRUNK_BUFFER)]

proc branch_registers {net} {
  set pins {}
  # The tree builder's dummy loads drive nothing
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
      # a dummy load of the tree builder
      continue
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[branch_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend pins {*}[branch_registers [[$inst findITerm Y] getNet]]
    } else {
      # The timer's names carry no escapes
      lappend pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc pin_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# Branches: name, kind, the pin that takes the delay, and how far ahead of the others the branch
# is clocked. Each load of a tap is a branch of its own, since the tree builder does not balance
# a tap's gated registers against its free ones. In the port strips the free registers are the
# input registers, and they are clocked ENGINE_INPUT_LEAD_PS early: an input's hold check meets
# the register's late arrival against the mean register's early one.
proc trunk_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clk_tap_* $name] && ![string match *_delay* $name]} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![string match clkload* $load]} {
          set lead 0.0
          if {[string match *_strip $name] && [string match clkbuf_regs* $load]} {
            set lead $::env(ENGINE_INPUT_LEAD_PS)
          }
          lappend branches [list "$name/$load" tap $iterm $lead]
        }
      }
    } elseif {[[$inst getMaster] getName] eq "reduction_slice"} {
      lappend branches [list $name slice [$inst findITerm clk] 0.0]
    }
  }
  return $branches
}

# Register clock pins at and below a clock pin
proc registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [branch_registers [[$inst findITerm GCLK] getNet]]
  } elseif {[string match BUF* $master] || [string match INV* $master]} {
    return [branch_registers [[$inst findITerm Y] getNet]]
  }
  return [list [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
}

proc branch_arrivals {branches} {
  set arrivals [pin_arrivals]
  set result {}
  foreach branch $branches {
    lassign $branch name kind iterm
    if {$kind eq "slice"} {
      set pin [get_pins "$name/clk"]
      set slow [expr {[get_property $pin arrival_max_rise] + $::env(ENGINE_SLICE_LATENCY_PS)}]
      set fast [expr {[get_property $pin arrival_min_rise] + $::env(ENGINE_SLICE_FAST_LATENCY_PS)}]
      set count 1
    } else {
      set slow 0.0
      set fast 0.0
      set count 0
      foreach pin [registers_below $iterm] {
        if {![dict exists $arrivals $pin]} {
          utl::error FLW 985 "no arrival at $pin in branch $name"
        }
        lassign [dict get $arrivals $pin] late early
        set slow [expr {$slow + $late}]
        set fast [expr {$fast + $early}]
        incr count
      }
      if {$count == 0} {
        utl::error FLW 986 "branch $name has no registers"
      }
      set slow [expr {$slow / $count}]
      set fast [expr {$fast / $count}]
    }
    lappend result [list $name $count $slow $fast]
  }
  return $result
}

proc report_branches {label arrivals} {
  foreach entry $arrivals {
    lassign $entry name count slow fast
    utl::info FLW 987 [format "%s %-22s %5d registers  slow %6.1f ps  fast %6.1f ps" $label $name $count $slow $fast]
  }
}

# A chain of n trunk buffers ahead of the pin, placed beside it
proc delay_chain {name iterm stages} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  if {[[[$iterm getInst] getMaster] getName] eq "reduction_slice"} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [expr {$::spine_mid > [$box yMin] ? [$box yMin] + 2000 : [$box yMin] - 2000}]
  }
  for {set k 1} {$k <= $stages} {incr k} {
    set inst [odb::dbInst_create $block $::trunk_master "${name}_delay$k"]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_delay${k}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x + ($k % 2 ? 1 : -1) * 1500 * (($k + 1) / 2)}] $y
    $inst setPlacementStatus PLACED
  }
  $iterm connect $net
}

set core [$block getCoreArea]
set ::spine_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set branches [trunk_branches]
set arrivals [branch_arrivals $branches]
report_branches before $arrivals

# Three passes: the first adds only whole stages that the gap surely needs, since a chain also
# changes the load on its parent net; the later ones round to the nearest stage.
set stage $::env(ENGINE_TRUNK_STAGE_PS)
set added 0
foreach pass {1 2 3} {
  set latest [tcl::mathfunc::max {*}[lmap branch $branches entry $arrivals {expr {[lindex $entry 2] + [lindex $branch 3]}}]]
  set round [expr {$pass == 1 ? 0.0 : 0.5}]
  set changed 0
  foreach branch $branches entry $arrivals {
    set stages [expr {int(floor(($latest - [lindex $branch 3] - [lindex $entry 2]) / $stage + $round))}]
    if {$stages > 0} {
      delay_chain "[string map {/ _} [lindex $branch 0]]_pass$pass" [lindex $branch 2] $stages
      incr added $stages
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [branch_arrivals $branches]
  report_branches "pass $pass" $arrivals
}
set times [lmap branch $branches entry $arrivals {expr {[lindex $entry 2] + [lindex $branch 3]}}]
utl::info FLW 988 [format "Added %d trunk buffers; %d branches now arrive within %.1f to %.1f ps at the slow corner, leads included." \
  $added [llength $branches] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
