# Deliberate fault: the low macro of bank 0 pushed half out of the core's west edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_bank0.u_sram_lo.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 8000}] $y
    $inst setPlacementStatus FIRM
  }
}
