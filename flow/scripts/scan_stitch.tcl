set block [ord::get_db_block]

source [file dirname [info script]]/clock_port.tcl

# Finds the port's buffer that the global placement put in, if any.
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}

# Orders flip-flops up the west half of their stripe and down the east half,
# so that a chain starts and ends at the south edge.
proc snake {insts} {
  set by_x [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# SCAN FLIP-FLOPS BY CLOCK
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    axi_clk { lappend axi_flops $inst }
    default { error "scan flip-flop [$inst getName] is clocked by neither clk nor axi_clk" }
  }
}

# CHAINS
# Chains 0 to 14 share the clk flip-flops in fifteen stripes of equal count from
# west to east; chain 15 holds the axi_clk flip-flops.
set core_by_x [lsort -real -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 0] }]]
set chains {}
set count [llength $core_by_x]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [snake [lmap entry [lrange $core_by_x $first $last] { lindex $entry 0 }]]
}
lappend chains [snake $axi_flops]

# STITCHING
# The SDFH has only an inverted output, so each chain inverts at every stage.
# A chain starts behind the scan input's port buffer and ends in front of the
# scan output's, which loses its tie cell. The north-edge output registers pass
# the chain on through a buffer beside them, so that the chain's wire down the
# gap does not load their outputs.
set strip [$block findRegion ord_pins]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set buffer [port_buffer $net]
  if {$buffer ne ""} { set net [[$buffer findITerm Y] getNet] }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    if {[$flop getRegion] eq $strip} {
      set buffer [odb::dbInst_create $block $scan_buffer "[$flop getName]_scan_buffer"]
      lassign [$flop getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $strip addInst $buffer
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$buffer findITerm Y] connect $net
    }
  }

  # A port without a buffer gets one at its pin, since every output that
  # switches must leave through a buffer.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer [$scan_out getNet]]
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_${chain}_buffer"]
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    set tied [$scan_out getNet]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    if {$tied ne "NULL"} { [$buffer findITerm A] connect $tied }
  }
  set end [$buffer findITerm A]
  set tied [$end getNet]
  $end disconnect
  $end connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts "Chain $chain: [llength $flops] flip-flops"
  incr chain
}
