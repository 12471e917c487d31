# BRANCHES OF THE TRUNK
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(ENGINE_FLOW_DIR)/clock_balance.tcl

# CONSTRAINTS ON THE BUILT TREE (POST_CTS_TCL)
# Port delays count from the mean clock arrival at the registers, so the SDC is read once the
# branches are balanced. Read before, its reference missed the balance's delay, and every input
# seemed to need up to 115 ps of hold at FF. Reading the SDC creates the clocks anew, ideal, so
# they are propagated again before any timing is read.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN PORT BUFFERS
# Each chain reaches its output port through a buffer that stitching put beside the chain's last
# flop, and its input port drives the first flop directly. Port nets are left alone by repair,
# and some ran 200 um across the south row unbuffered. Every scan port gets its buffer at the
# pin, so that repair buffers the long net behind it like any other.
set block [ord::get_db_block]
proc pin_centre {port} {
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match scan_out_*_scan_buffer [$inst getName]]} {
    $inst setLocation {*}[pin_centre [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]]
  }
}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set name [regsub -all {[][]} [$port getName] _]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
  set inner [odb::dbNet_create $block "${name}_port"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation {*}[pin_centre $port]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
# The top's own chains were stitched by location before the tree existed. Each now runs from its
# latest clock net to its earliest, so that no shift needs hold delay beyond the flop's own.
source $::env(ENGINE_LIB_DIR)/scan.tcl
set chain_ports {}
for {set chain 32} {$chain <= 55} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
restitch_chains_by_arrival $chain_ports
estimate_parasitics -placement

# DESIGN RULES AND SETUP
# Cloned clock gates share their enable nets, which now need buffer trees. Setup is repaired with
# scan_en held at 0, as in func: the scan enable reaches every scan flop and gate, and its shift
# paths are timed at 10 ns. The resizer leaves nets that case analysis holds constant alone, so
# test_mode, which runs to the reset bypass at both ends of the core, is freed for the design repair.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# HOLD
# Every input port needs some delay, since its budget counts from the mean register arrival, and
# the window between its hold at FF and its setup at SS is narrow. The resizer put its delay cells
# at the ports, ahead of the port buffers, and stopped 34 ps short on 500 receive inputs. The
# inputs are therefore delayed first at their registers, each within its own setup slack, and the
# resizer repairs the rest. The kit's delay cells are freed for both. The resizer is capped at a
# third of the cells, so that a tree that went wrong cannot fill the core with delay cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
source $::env(ENGINE_FLOW_DIR)/input_hold.tcl
repair_input_hold $::env(HOLD_SLACK_MARGIN)
if {[catch {repair_timing_helper -hold -max_buffer_percent 30} message]} {
  utl::warn FLW 972 "Hold repair stopped: $message"
}

# Hold buffers can load nets past their slew limits.
repair_design_helper
detailed_placement
check_placement -verbose
global_connect
