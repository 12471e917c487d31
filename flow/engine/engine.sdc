# MODE
# Sign-off reads this file once for each mode, named in SIGNOFF_MODE. The flow leaves it unset.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set clk_period 10000
  set fclk_period 10000
} else {
  set clk_period 943
  set fclk_period 2000
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODES
if {$mode eq "func"} {
  # No scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Both resets pass through their synchronizers in functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # The scan enable is held for the whole pattern load in shift mode
  set_case_analysis 1 [get_ports scan_en]
  # The tester drives both resets past their synchronizers in shift mode
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow leaves scan_en free so that the shift paths get hold repair too, but the reset bypass
  # is left to the shift mode, whose 10 ns period it was built for
  set_case_analysis 0 [get_ports test_mode]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CROSSINGS BETWEEN CLK AND FCLK
# The two clocks are asynchronous. Every path between them ends on a two-stage synchronizer or
# carries data that a synchronized request qualifies and that is held while the request is up.
# Each such path is held to one engine clock period without clock latency, so that qualified
# data settles before its request is seen.
set crossing_bound [expr {min($clk_period, $fclk_period)}]
# Engine to fabric, for the synchronized status and counter snapshots
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks fclk]
# Fabric to engine, for the synchronized start request and its held configuration
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fclk] -to [get_clocks clk]
# Engine to fabric, where asynchronous clocks have no hold relation and the bound above remains
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
# Fabric to engine, where asynchronous clocks have no hold relation and the bound above remains
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, found by the helper below once the
# tree is built.
source /opt/signoff/sdc.tcl
proc port_budget {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

proc data_ports {pattern direction} {
  return [get_ports $pattern -filter "direction == $direction"]
}

set scan_share 0.4
set scan_clk_chains {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend scan_clk_chains $chain
}
set scan_clk_inputs [get_ports [lmap chain $scan_clk_chains {format "scan_in\[%d\]" $chain}]]
set scan_clk_outputs [get_ports [lmap chain $scan_clk_chains {format "scan_out\[%d\]" $chain}]]
set scan_fclk_inputs [get_ports {scan_in[55]}]
set scan_fclk_outputs [get_ports {scan_out[55]}]

# The flow times the scan enable as an input of clk, and sign-off holds it by case analysis
if {$mode eq "flow"} {
  set scan_clk_inputs [concat $scan_clk_inputs [get_ports scan_en]]
}

if {$mode eq "shift"} {
  # Every port is budgeted at the shift share of the period
  port_budget clk [expr {$scan_share * $clk_period}] \
    [concat [data_ports trn_* input] [data_ports dma_* input] $scan_clk_inputs [get_ports rst_n]] \
    [concat [data_ports trn_* output] [data_ports dma_* output] $scan_clk_outputs]
  port_budget fclk [expr {$scan_share * $fclk_period}] \
    [concat [data_ports ahb_* input] $scan_fclk_inputs [get_ports frst_n]] \
    [concat [data_ports ahb_* output] $scan_fclk_outputs]
} else {
  # Transport, west edge
  port_budget clk 613 [data_ports trn_* input] [data_ports trn_* output]

  # DMA streams, east edge
  port_budget clk 380 [data_ports dma_* input] [data_ports dma_* output]

  # AHB-Lite, south edge
  port_budget fclk 1000 [data_ports ahb_* input] [data_ports ahb_* output]

  # Scan ports carry the same share of the period as in shift
  port_budget clk [expr {$scan_share * $clk_period}] $scan_clk_inputs $scan_clk_outputs
  port_budget fclk [expr {$scan_share * $fclk_period}] $scan_fclk_inputs $scan_fclk_outputs

  # Resets take their domain's edge as a reference only, and the bounds below set their timing
  port_budget clk 0 [get_ports rst_n] {}
  port_budget fclk 0 [get_ports frst_n] {}
}

# RESETS
# rst_n and frst_n are asserted asynchronously and released through reset synchronizers. Each
# is bounded by its domain's period, which also bounds the gating of the handshake outputs and,
# in shift mode, the bypass to every register.
# Engine reset, an asynchronous input bounded by the clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Fabric reset, an asynchronous input bounded by the fclk period
set_max_delay -ignore_clock_latency $fclk_period -from [get_ports frst_n]
# An asynchronous reset has no hold relation to a clock, and the bounds above remain
set_false_path -hold -from [get_ports {rst_n frst_n}]
