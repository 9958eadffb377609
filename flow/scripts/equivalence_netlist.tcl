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
# An ECO's spare flip-flops by the names of the RTL registers that they hold
if {[info exists ::env(RENAMES)] && $::env(RENAMES) ne ""} {
  set file [open $::env(RENAMES)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} { error "no instance $spare to rename" }
    $inst rename $register
    puts "renamed $spare to $register"
  }
  close $file
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
