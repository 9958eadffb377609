# Deliberate fault: one tap cell's VDD pin taken off its net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
