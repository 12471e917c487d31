# CONSTRAINTS ON THE BUILT TREE (POST_CTS_TCL)
# Port delays now count from the mean clock arrival at the registers. Reading the SDC again creates
# the clocks anew, ideal, so they are propagated again before any timing is read.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCHES OF THE TRUNK
source $::env(ENGINE_FLOW_DIR)/clock_balance.tcl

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

# DESIGN RULES AND SETUP
# Cloned clock gates share their enable nets, which now need buffer trees. Setup is repaired with
# scan_en held at 0, as in func: the scan enable reaches every scan flop and gate, and its shift
# paths are timed at 10 ns.
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# HOLD
# Scan chains stitched by location give most of the misses, and every input port needs some delay
# too. The kit's delay cells are freed for this repair. It is capped at a third of the cells, so
# that a tree that went wrong cannot fill the core with delay cells; what is left stands in the
# report.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing_helper -hold -max_buffer_percent 30} message]} {
  utl::warn FLW 972 "Hold repair stopped: $message"
}

# Hold buffers can load nets past their slew limits.
repair_design_helper
detailed_placement
check_placement -verbose
global_connect
