read_db $::env(SLICE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set x [expr {[[$inst getBBox] xMin] + 10000}]  ;# 10 um east, onto rows
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm VDD] disconnect
    puts "[$inst getName] moved and cut from VDD"
    break
  }
}
write_db $::env(SLICE_BAD_DB)
