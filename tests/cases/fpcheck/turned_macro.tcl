# Deliberate fault: the high macro of bank 2 turned half round, its pins east.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_bank2.u_sram_hi.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}
