# Deliberate fault: the VSS strap on M9 over bank 3's high macro is taken away.
set block [ord::get_db_block]
set macro [$block findInst u_bank3.u_sram_hi.u_macro]
if {$macro eq "NULL"} { error "no macro u_bank3.u_sram_hi.u_macro" }
set macro_box [$macro getBBox]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} { error "no VSS strap on M9 over u_bank3.u_sram_hi.u_macro" }
puts "removed $removed VSS strap shapes on M9"
