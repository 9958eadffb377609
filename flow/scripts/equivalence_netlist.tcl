# NETLIST FOR THE EQUIVALENCE CHECK
# The placed or routed netlist, without taps, fill and decaps and without the
# scan outputs, which the RTL ties low and the layout drives from the chains.
read_db $::env(PLACED)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
