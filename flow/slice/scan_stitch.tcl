source $::env(SLICE_LIB_DIR)/scan.tcl

# SCAN INPUT BUFFERS
# The RTL reads no scan_in, so port buffering before global placement passed them by. Each gets a
# buffer here for its chain to start from, or hold repair can't delay the chain's first stage.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set chain 0} {$chain < $::env(SLICE_SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  if {[llength [$net getITerms]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

# CHAINS
# Each chain runs from scan_in[i] to scan_out[i]. SDFHx1 has only QN, so every stage inverts the
# shifted data and a pattern flushed through a chain comes out inverted when its length is odd.
stitch_scan_chains $::env(SLICE_SCAN_CHAINS) $::env(SLICE_SCAN_MAX_LENGTH) "scan_in\[%d\]" "scan_out\[%d\]" BUFx4_ASAP7_75t_L
