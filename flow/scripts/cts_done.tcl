set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
source [file dirname [info script]]/band.tcl

# Buffers and register clock pins of the tree behind a clock port, through
# buffers and clock gates
proc clock_tree {port_name} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port_name] getNet]]
  set buffers {}
  set registers {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $buffers $registers]
}

proc distance_um {iterm x y} {
  lassign [$iterm getAvgXY] found ix iy
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}
}

# Mean late arrival of a group of pins, which is that of the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set total [expr {$total + [get_property $sta_pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Hangs a group of pins on a new buffer at (x, y) in um, and feeds it from the
# tree.
proc hang_branch {tree master name pins x y target max_stages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  feed_branch $tree $inst A $name $pins $target $max_stages 35.0
}

# Feeds the input of a branch's first cell from the tree buffer whose arrival,
# with an estimate of the branch and its wire, comes nearest to the target,
# directly or through up to max_stages small buffers beside it, since the
# tree's levels stand 60 to 80 ps apart. The branch's own delay is 35 ps for a
# buffer, and more behind a clock gate; each added buffer takes 35 ps and each
# um of wire to the first 0.3 ps. The six nearest estimates of each chain
# length are tried, and the first feed that brings the pins within 5 ps of the
# target is kept, else the nearest of all tried.
proc feed_branch {tree inst input name pins target max_stages own_delay} {
  lassign [$inst getLocation] x_dbu y_dbu
  set candidates {}
  for {set stages 0} {$stages <= $max_stages} {incr stages} {
    set estimates {}
    foreach buffer $tree {
      set output [$buffer findITerm Y]
      set expected [expr {[mean_arrival [list $output]] + $own_delay + 35.0 * $stages + 0.3 * [distance_um $output $x_dbu $y_dbu]}]
      lappend estimates [list $output $stages [expr {abs($expected - $target)}]]
    }
    lappend candidates {*}[lrange [lsort -real -index 2 $estimates] 0 5]
  }
  set best ""
  foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate source stages
    set chain [branch_chain $inst $input $source $stages $name $::delay_master]
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    unbranch_chain $inst $input $chain
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target)} {
      set best [list $source $stages $arrival]
    }
    if {abs($arrival - $target) < 5.0} break
  }
  lassign $best source stages arrival
  branch_chain $inst $input $source $stages $name $::delay_master
  puts [format "Branch %s: %d pins behind %s and %d more buffers at %.1f ps, aiming at %.1f ps" $name [llength $pins] \
    [[$source getInst] getName] $stages $arrival $target]
}

# Feeds a branch's input pin from a source pin through a chain of buffers
# placed beside it, and returns the chain's buffers
proc branch_chain {inst input source stages name master} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set driver $source
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_delay$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$driver getNet]
    set net [odb::dbNet_create $block ${name}_delay${stage}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set driver [$buffer findITerm Y]
    lappend chain $buffer
  }
  [$inst findITerm $input] connect [$driver getNet]
  return $chain
}

proc unbranch_chain {inst input chain} {
  [$inst findITerm $input] disconnect
  foreach buffer [lreverse $chain] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# MEAN ARRIVAL AT THE REGISTERS
# The registers of clk, behind clock gates too, at SS with placement
# parasitics and the tree's wires priced as M5. A tile whose settings ask for
# it (CLOCK_BRANCH_ESTIMATE extraction) prices every wire by the extraction
# rules until its branches are hung and evened, since placement estimates put
# release 2.0's far banks up to 19 ps later than their routed wires did.
set_wire_rc -clock -layer M5
if {$::env(CLOCK_BRANCH_ESTIMATE) eq "extraction"} {
  source $::env(BRANCH_ESTIMATE_TCL)
}
estimate_parasitics -placement
lassign [clock_tree clk] tree registers
set mean_arrival [mean_arrival $registers]
puts [format "Clock tree: mean arrival %.1f ps at %d registers" $mean_arrival [llength $registers]]

# SPARE LEAVES
# The spare flip-flops of the central gap are the only ungated sinks there, and
# the tree builder gives them leaves of their own, fed through the far side of
# the tile, which put them over 30 ps after the mean once routed. Such a leaf
# is fed again from the root through small buffers, aimed at the mean. The
# root is common to every register, so the added load moves none against
# another.
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
foreach buffer $tree {
  set loads {}
  set others 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^spare_r\d+c\d+_dff_} [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } else {
      incr others
    }
  }
  if {[llength $loads] == 0 || $others > 0} continue
  feed_branch [list $root] $buffer A [$buffer getName] $loads $mean_arrival 8 35.0
}

# NORTH-EDGE REGISTERS
# The ord_* output registers take branches of their own near the root,
# NORTH_OUTPUT_EARLY ps before the mean, so that the outputs meet the 1 GHz
# budget against the clock pin. Sign-off lists them as clocked apart, and the paths into them have over
# 130 ps of setup to give. Each quarter of the strip gets its own buffer, fed
# from the tree directly or through up to NORTH_BRANCH_STAGES small buffers. The
# credit input's register is aimed NORTH_CREDIT_EARLY ps before the mean, well
# within the 50 ps that a port register may stand from it, since its own setup
# from the pin has less to give.
set strip [$block findRegion ord_pins]
set strip_box [lindex [$strip getBoundaries] 0]
set strip_x0 [expr {[$strip_box xMin] / double($dbu)}]
set strip_width [expr {[$strip_box dx] / double($dbu)}]
set strip_y [expr {[$strip_box yMin] / double($dbu) + 1.08}]
set quarters {}
set credit {}
foreach entry $::detached_sinks {
  lassign $entry pin kept
  if {![string match SDFH* [[[$pin getInst] getMaster] getName]]} continue
  if {[string match u_ord.credit_return_q* [[$pin getInst] getName]]} {
    lappend credit $pin
    continue
  }
  set x [lindex [[$pin getInst] getLocation] 0]
  set quarter [expr {min(3, int(4 * ($x / double($dbu) - $strip_x0) / $strip_width))}]
  dict lappend quarters $quarter $pin
}
dict for {quarter pins} $quarters {
  set x [expr {$strip_x0 + ($quarter + 0.5) * $strip_width / 4}]
  hang_branch $tree $branch_master clkbuf_north_$quarter $pins $x $strip_y [expr {$mean_arrival - $::env(NORTH_OUTPUT_EARLY)}] \
    $::env(NORTH_BRANCH_STAGES)
}
set credit_x [expr {[lindex [[[lindex $credit 0] getInst] getLocation] 0] / double($dbu)}]
hang_branch $tree $branch_master clkbuf_north_credit $credit $credit_x $strip_y [expr {$mean_arrival - $::env(NORTH_CREDIT_EARLY)}] 0

# MACROS
# Each macro's clock gate opens only in the cycles in which that macro is read,
# written or initialized. The gate's x1 drive can't take a macro's clock pin,
# so a clock buffer follows it, and both stand at the top of the bank's
# channel, beside the clock pins. The macros are clocked 80 ps before the
# registers' mean, which keeps their 50 ps input hold without buffers in the
# channels, since their address and write-data paths have over 300 ps of setup
# to give. The read data pay the same 80 ps in hold, of which they have over
# 90. With the gate and its buffer in the branch, the gate's clock comes from a
# tree node near the root.
foreach entry $::detached_sinks {
  lassign $entry pin kept
  set gate [$pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set macro_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
  }
  set macro_name [[$macro_pin getInst] getName]
  if {![regexp {u_bank([0-3])\..*u_sram_(lo|hi)\.} $macro_name -> bank half]} {
    error "macro $macro_name is in no bank and half"
  }
  set channel_x0 [expr {[lindex $pair_x $bank] + $macro_width}]
  set x [expr {$channel_x0 + $channel_width * ($half eq "lo" ? 0.25 : 0.75)}]
  set y [expr {$core_y1 - 2.0}]
  set name clkbuf_bank${bank}_$half

  set buffer [odb::dbInst_create $block $branch_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {round($x * $dbu)}] [expr {round(($y - 1.0) * $dbu)}]
  $gate setPlacementStatus PLACED
  set gated [[$gate findITerm GCLK] getNet]
  $macro_pin disconnect
  [$buffer findITerm A] connect $gated
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  feed_branch $tree $gate CLK $name [list $macro_pin] [expr {$mean_arrival - 80.0}] 5 75.0
}
foreach entry $::detached_sinks {
  lassign $entry pin kept
  [$pin getInst] setDoNotTouch $kept
}

detailed_placement
source [file dirname [info script]]/scan_order.tcl

# MACRO WINDOW AT THE TREE
# On the same estimates, with the branch cells legalized, each macro more than
# 8 ps before the latest has its branch cells changed from SLVT to LVT, as the
# routed database's trim does, so the window holds before routing. The repairs
# then go back to the placement estimates.
if {$::env(CLOCK_BRANCH_ESTIMATE) eq "extraction"} {
  estimate_parasitics -placement
  source [file dirname [info script]]/macro_clock_trim.tcl
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}

# TREE KEPT
# The tree stands from here on. Its buffers and nets are kept from the repairs,
# which would otherwise trade their sizes and places, and the registers' clock
# nets, for slack, at about 20 ps more insertion.
foreach clock {clk axi_clk} {
  foreach buffer [lindex [clock_tree $clock] 0] {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  [[$block findBTerm $clock] getNet] setDoNotTouch 1
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(MODE_SDC_DIR)/func.sdc
source [file dirname [info script]]/flow_sdc.tcl
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD ON PLACEMENT ESTIMATES
# Only the ends that miss are padded here. The rest are left to the repair on
# the routed database, which reads them exactly.
set hold_margin $::env(TREE_HOLD_MARGIN)
source $::env(HOLD_REPAIR_TCL)
detailed_placement
check_placement -verbose
