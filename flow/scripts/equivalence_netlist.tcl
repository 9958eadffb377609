# NETLIST FOR THE EQUIVALENCE CHECK
# The placed netlist, without taps and without the scan outputs, which the RTL
# ties low and the layout drives from the chains.
read_db $::env(PLACED)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
