# SCAN CHAINS IN CLOCK ORDER
# Placement stitched the chains by location, before the tree existed, so that
# successive stages often sit on leaves whose clocks arrive up to 50 ps apart,
# and each such shift path needed hold buffers. Each chain is stitched again
# here: its flip-flops stay in the same fifteen stripes of equal count, but are
# taken leaf by leaf, and within a chain from the latest clock arrival to the
# earliest, so that no stage captures later than the stage before it launched.
set block [ord::get_db_block]
estimate_parasitics -placement

# Follows a clock pin back through clock gates and buffers to its port.
proc scan_clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

# The net that a stage hands to the next one: the flip-flop's output, or the
# output of the buffer that passes it on from the north strip.
proc stage_output {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *_scan_buffer [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# FLIP-FLOPS BY CLOCK AND LEAF
# A leaf is the cell that drives the flip-flop's clock net. Its arrival is the
# mean of its flip-flops' at SS.
set flops_of {clk {} axi_clk {}}
set leaf_of [dict create]
set arrival_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock ni {clk axi_clk}} {
    error "scan flip-flop [$inst getName] is clocked by neither clk nor axi_clk"
  }
  dict lappend flops_of $clock $inst
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaf_of $inst [[$iterm getInst] getName] }
  }
  set pin [sta::find_pin [$inst getName]/CLK]
  dict set arrival_of $inst [get_property $pin arrival_max_rise]
}
set leaf_total [dict create]
set leaf_count [dict create]
set leaf_x [dict create]
dict for {inst leaf} $leaf_of {
  dict incr leaf_count $leaf
  if {![dict exists $leaf_total $leaf]} {
    dict set leaf_total $leaf 0.0
    dict set leaf_x $leaf 0.0
  }
  dict set leaf_total $leaf [expr {[dict get $leaf_total $leaf] + [dict get $arrival_of $inst]}]
  dict set leaf_x $leaf [expr {[dict get $leaf_x $leaf] + [lindex [$inst getLocation] 0]}]
}
set leaf_arrival [dict create]
dict for {leaf count} $leaf_count {
  dict set leaf_arrival $leaf [expr {[dict get $leaf_total $leaf] / $count}]
  dict set leaf_x $leaf [expr {[dict get $leaf_x $leaf] / $count}]
}

# Orders flip-flops by leaf, from the latest leaf to the earliest, and within
# a leaf from the latest flip-flop to the earliest.
proc clock_order {flops leaf_of arrival_of leaf_arrival} {
  set keyed [lmap inst $flops {
    set leaf [dict get $leaf_of $inst]
    list $inst [dict get $leaf_arrival $leaf] $leaf [dict get $arrival_of $inst]
  }]
  set keyed [lsort -real -decreasing -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -real -decreasing -index 1 $keyed]
  return [lmap entry $keyed { lindex $entry 0 }]
}

# CHAINS
# Chains 0 to 14 take the clk flip-flops in fifteen stripes of equal count,
# west to east by their leaf's centre, so that a leaf stays in one chain but
# where a stripe ends. Chain 15 holds the axi_clk flip-flops.
set by_x [lmap inst [dict get $flops_of clk] {
  list $inst [dict get $leaf_x [dict get $leaf_of $inst]] [dict get $leaf_of $inst]
}]
set by_x [lsort -index 2 $by_x]
set by_x [lsort -real -index 1 $by_x]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  set stripe [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
  lappend chains [clock_order $stripe $leaf_of $arrival_of $leaf_arrival]
}
lappend chains [clock_order [dict get $flops_of axi_clk] $leaf_of $arrival_of $leaf_arrival]

# STITCHING
# Each chain keeps its scan input's port buffer and its scan output's buffer.
set later_captures 0
set chain 0
foreach flops $chains {
  set head [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm $head {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set previous ""
  foreach flop $flops {
    set kept [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    $flop setDoNotTouch $kept
    if {$previous ne "" && [dict get $arrival_of $flop] > [dict get $arrival_of $previous]} {
      incr later_captures
    }
    set net [stage_output $flop]
    set previous $flop
  }
  set tail ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
  }
  if {$tail eq ""} {
    error "scan_out\[$chain\] has no buffer to end the chain on"
  }
  set kept [[$tail getInst] isDoNotTouch]
  [$tail getInst] setDoNotTouch 0
  $tail disconnect
  $tail connect $net
  [$tail getInst] setDoNotTouch $kept
  set leaves [llength [lsort -unique [lmap flop $flops { dict get $leaf_of $flop }]]]
  puts [format "Scan chain %d: %d flip-flops on %d leaves, clock %.1f to %.1f ps" $chain [llength $flops] $leaves \
    [dict get $arrival_of [lindex $flops 0]] [dict get $arrival_of [lindex $flops end]]]
  incr chain
}
puts "Scan stages that capture later than they launch: $later_captures"
