# PORT REGISTERS
# They were held beside their pins through global placement. From here on the legalizer and the
# resizer may move them a little.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
# Chains 0 to 31 run through the slices and are joined in the RTL. The top's own flops take
# chains 32 to 54 on clk and chain 55 on fclk, one clock to a chain. SDFHx1 has only QN, so each
# stage inverts the shifted data.
source $::env(ENGINE_LIB_DIR)/engine_scan.tcl
set clk_chains {}
for {set chain 32} {$chain <= 54} {incr chain} {
  lappend clk_chains $chain
}
stitch_clock_chains clk $clk_chains 1000 "scan_in\[%d\]" "scan_out\[%d\]" BUFx4_ASAP7_75t_L
stitch_clock_chains fclk {55} 1000 "scan_in\[%d\]" "scan_out\[%d\]" BUFx4_ASAP7_75t_L

# SUPPLIES
# Buffers from timing-driven placement and the scan output buffers join the supply nets here.
global_connect

# TRUNK ROOM
# The blockages that kept the channel and the trunk band free steered global placement only. The
# detailed placer treats every blockage as hard, and it needs those rows for repair buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
