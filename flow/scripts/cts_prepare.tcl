# CLOCK WIRES
# The tree's wires are priced as M5, where they will be routed, and not by the
# platform's clock estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# SINKS KEPT OFF THE BALANCED TREE
# The tree builder would put the macros' clock gates on a tree of their own and
# balance the north-edge registers with the rest. Both leave the clock nets
# here and cts_done.tcl hangs them on branches of their own once the tree is
# built. The north-edge registers are kept from resizing, which also bars new
# wiring, so that is lifted until they are back on the clock.
set block [ord::get_db_block]
set ::detached_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "macro [$inst getName] is not clocked through a clock gate"
    }
    set inst $gate
    set pin [$gate findITerm CLK]
  } elseif {[string match SDFH* [$master getName]] && [regexp {^u_ord\.(ord_data_q|ord_valid_q|credit_return_q)} [$inst getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  set kept [$inst isDoNotTouch]
  lappend ::detached_sinks [list $pin $kept]
  $inst setDoNotTouch 0
  $pin disconnect
}
puts "Clock sinks kept off the tree: [llength $::detached_sinks]"
