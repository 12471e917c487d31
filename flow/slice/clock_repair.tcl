set block [ord::get_db_block]

# Whether a clock net is reached from the clock port through buffers alone.
proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# LEAF BUFFERS OF THE REGISTER TREE
# Leaves behind a clock gate are left out, or an SRAM would be gated with them.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [ungated_clock_net [[$inst findITerm A] getNet]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 942 "no ungated leaf buffer of the register tree found"
}

# SRAM CLOCK PINS
# Each SRAM gets a twin of the leaf buffer nearest its clock pin, driven from the same net, so that
# it is clocked at the depth of the registers. The twin stands at the SRAM's pin edge, because the
# SRAM's 25 fF pin at the end of a long wire would come out late.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {3 * $dbu}]
foreach name $::slice_sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    lassign $leaf inst x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst
  }]] 0]
  lassign $nearest distance leaf

  set stem "[regsub -all {[/.]} $name _]_clk"
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${stem}buf]
  set net [odb::dbNet_create $block ${stem}net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set outline [$sram getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $clearance - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $clearance}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$name clocked from the input of [$leaf getName], [format %.1f [expr {double($distance) / $dbu}]] um away."
}
global_connect

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# SRAM HOLD
# An SRAM's 50 ps hold meets its clock at the end of a long twin wire, and in slice route 3 that
# check read 10 ps worse after routing than at global route. The flow alone gives the SRAM clock
# pins 10 ps more hold uncertainty than the SDC's 8 ps.
set sram_clock_pins [get_pins [lmap name $::slice_sram_clocks {string cat $name /clk}]]
set_clock_uncertainty -hold 18 $sram_clock_pins

# LANE OUTPUT HOLD
# The lane outputs' hold read 8 ps worse after routing than at global route in slice route 4,
# on their long wires to the pins, so the flow alone asks 10 ps more of them than the SDC does.
set_output_delay {*}$outside -min [expr {-($output_hold + 10)}] $lane_outputs

# SCAN ORDER
# Chains were stitched by location before the tree existed, so many shifts ran from one leaf to a
# later one and needed hold buffers. Each chain now runs from the latest leaf to the earliest.
estimate_parasitics -placement
source $::env(SLICE_LIB_DIR)/scan.tcl
set chain_ports {}
for {set chain 0} {$chain < $::env(SLICE_SCAN_CHAINS)} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
restitch_chains_by_arrival $chain_ports

# SCAN ENABLE
# Loads of the enable are grouped by location under buffers of their own before repair.
source $::env(SLICE_FLOW_DIR)/scan_enable.tcl

# REPAIR
# The kit's delay cells serve hold better than chains of buffers.
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# A branch of the scan enable ran about 150 um to a clock gate and reached it with 450 ps of slew
# once routed (slice routes 5 and 6), where the estimates had shown none. Wires are cut at 100 um.
repair_design -max_wire_length 100 -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
