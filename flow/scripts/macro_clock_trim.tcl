# MACRO CLOCK TRIM
# The macros' branches are tuned on placement estimates at the tree, and their
# long wires along the top edge come out of routing up to 25 ps faster than
# estimated, more for the banks furthest from the root. On the extracted wires,
# each macro that stands more than 8 ps before the latest one has the cells of
# its branch changed from SLVT to LVT, the last cells first, until it is within
# reach. That leaves the eight within the specification's 20 ps at sign-off,
# with room for its extraction. A flavor change keeps every cell's footprint
# and wiring, so the tree's dont_touch is lifted for the change alone.
set trim_limit 8.0

proc macro_branch {macro} {
  set cells {}
  set net [[$macro findITerm clk] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^clkbuf_bank} [$driver getName]] && ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $cells
}

proc macro_arrival {macro} {
  get_property [sta::find_pin [$macro getName]/clk] arrival_max_rise
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set ::macro_cells_changed 0
foreach round {1 2 3 4 5 6} {
  set arrivals {}
  foreach macro $macros {
    lappend arrivals [macro_arrival $macro]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "MACRO TRIM round %d: macros %.1f to %.1f ps, spread %.1f ps" $round $earliest $latest [expr {$latest - $earliest}]]
  set changed 0
  foreach macro $macros arrival $arrivals {
    if {$latest - $arrival <= $trim_limit} continue
    foreach cell [macro_branch $macro] {
      set name [[$cell getMaster] getName]
      if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} continue
      set master [[ord::get_db] findMaster $slower]
      if {$master eq "NULL"} continue
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster $master
      $cell setDoNotTouch $kept
      puts [format "MACRO TRIM %s: %s from %s to %s" [$macro getName] [$cell getName] $name $slower]
      incr changed
      incr ::macro_cells_changed
      break
    }
  }
  if {$changed == 0} break
}
