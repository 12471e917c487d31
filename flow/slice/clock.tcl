# CLOCK WIRES
# The platform's clock wire estimate (51 ohm/um) is far above M5, where the tree runs, and the
# tree builder sizes its buffers from it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and balances it apart from the flops, which
# can clock an SRAM well ahead of its bank registers. The SRAM clock pins leave the clock net here
# and join the register tree once it is built.
set ::slice_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  lappend ::slice_sram_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
utl::info FLW 941 "Took [llength $::slice_sram_clocks] SRAM clock pins off the clock net."
