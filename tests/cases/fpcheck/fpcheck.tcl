set failures {}
proc fail {text} { lappend ::failures $text }
proc um {dbu_value} { expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# The flow's settings and the tile's, in that order
set settings ""
foreach file $::env(CONFIG) {
  set config [open $file]
  append settings [read $config] "\n"
  close $config
}
proc setting {name} {
  if {![regexp -line "^export $name *= *(\\S+)\\s*$" $::settings -> value]} {
    fail "the flow sets no $name"
    return ""
  }
  return $value
}
if {![regexp -line {^export SCAN_EXCLUDE *= *(.+)$} $settings -> scan_exclude]} {
  fail "the flow names no plain flip-flops (SCAN_EXCLUDE)"
  set scan_exclude {}
}

# SYNTHESIZED AREA
read_db $::env(SYNTHESIZED)
set synthesized_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
ord::clear

# A deliberate fault (PATCH) goes into the placed design before the checks.
read_db $::env(PLACED)
if {[info exists ::env(PATCH)]} { source $::env(PATCH) }
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# OUTLINE AND UTILIZATION
# The die and core are the frozen figures of the flow's settings, and the
# synthesized cells and macros stay within the settings' share of the core.
foreach {variable box} [list DIE_AREA $die CORE_AREA $core] {
  if {![regexp -line "^export $variable *= *(\\S+) +(\\S+) +(\\S+) +(\\S+)\\s*$" $settings -> x0 y0 x1 y1]} {
    fail "the flow sets no frozen $variable"
    continue
  }
  set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach want [list $x0 $y0 $x1 $y1] have $found {
    if {abs($want - $have) > 0.0005} {
      fail [format "%s is %.3f %.3f %.3f %.3f, not the frozen %s %s %s %s" $variable {*}$found $x0 $y0 $x1 $y1]
      break
    }
  }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.005} { fail [format "die aspect %.4f, not 1.6" $aspect] }
set utilization [expr {$synthesized_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set limit [setting CORE_UTILIZATION_LIMIT]
set least [setting CORE_UTILIZATION_MIN]
if {$limit ne "" && $utilization > $limit} {
  fail [format "floorplan utilization %.2f%%, over the limit of %.1f%%" [expr {100 * $utilization}] [expr {100 * $limit}]]
}
if {$least ne "" && $utilization < $least} {
  fail [format "floorplan utilization %.2f%%, under the tile's %.1f%%" [expr {100 * $utilization}] [expr {100 * $least}]]
}

# MACROS
set tolerance 0.05
set channel_width [setting BAND_CHANNEL_WIDTH]
set gap_min [setting BAND_GAP_MIN]
set macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match *256x256* $master_name]} { fail "[$inst getName] is a withdrawn $master_name" }
  if {$master_name eq "fakeram_256x128"} { lappend macros $inst }
}
if {[llength $macros] != 8} { fail "[llength $macros] directory macros, not 8" }
set pair_left {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank([0-3])\..*u_sram_(lo|hi)\.} $name -> bank half]} {
    fail "macro $name is in no bank and half"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$half eq "lo" && $orient ne "MY"} { fail "$name is $orient, not mirrored (MY) with its pins east" }
  if {$half eq "hi" && $orient ne "R0"} { fail "$name is $orient, not R0 with its pins west" }
  if {abs([um [$box yMax]] - $core_y1) > $tolerance} { fail "$name is not flush with the core's north edge" }
  dict set pair_left $bank $half [um [$box xMin]]
  dict set pair_right $bank $half [um [$box xMax]]
}
set gap_x0 0
set gap_x1 0
if {[dict size $pair_left] == 4} {
  foreach bank {0 1 2 3} {
    set channel [expr {[dict get $pair_left $bank hi] - [dict get $pair_right $bank lo]}]
    if {abs($channel - $channel_width) > $tolerance} { fail [format "bank %d channel %.3f um, not %s" $bank $channel $channel_width] }
    if {[dict get $pair_left $bank lo] > [dict get $pair_left $bank hi]} { fail "bank $bank has its high macro west of its low one" }
  }
  if {abs([dict get $pair_left 0 lo] - $core_x0) > $tolerance} { fail "bank 0 is not flush with the core's west edge" }
  if {abs([dict get $pair_right 3 hi] - $core_x1) > $tolerance} { fail "bank 3 is not flush with the core's east edge" }
  if {abs([dict get $pair_left 1 lo] - [dict get $pair_right 0 hi]) > $tolerance} { fail "banks 0 and 1 do not abut" }
  if {abs([dict get $pair_left 3 lo] - [dict get $pair_right 2 hi]) > $tolerance} { fail "banks 2 and 3 do not abut" }
  set gap_x0 [dict get $pair_right 1 hi]
  set gap_x1 [dict get $pair_left 2 lo]
  if {$gap_x1 - $gap_x0 < $gap_min} { fail [format "central gap %.2f um, under %s" [expr {$gap_x1 - $gap_x0}] $gap_min] }
}

# KEEP-OUTS
# No standard cell within 1 um of a macro, and a soft blockage over each channel.
set halo 1.0
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach keep_out $boxes {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $kx0 + 0.001 < $x1 && $y0 < $ky1 - 0.001 && $ky0 + 0.001 < $y1} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} { fail "$intruders cells inside the macros' 1 um keep-out" }
set channel_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && abs([um [$box dx]] - $channel_width) < $tolerance} { incr channel_blockages }
}
if {$channel_blockages != 4} { fail "$channel_blockages soft blockages over the channels, not 4" }

# PIN SIDES
# The band's lower edge is the macros' lower edge, which stands on the M4
# tracks of their pins.
set band_y0 [expr {$core_y1 - 84.0}]
foreach inst $macros {
  set band_y0 [expr {min($band_y0, [um [[$inst getBBox] yMin]])}]
}
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set box [[lindex $pins 0] getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set side ""
  if {$x0 <= 0.001} { set side west }
  if {$x1 >= $die_x1 - 0.001} { set side east }
  if {$y0 <= 0.001} { set side south }
  if {$y1 >= $die_y1 - 0.001} { set side north }
  switch -glob $name {
    req0_* - req1_* { set want [list west M4 [expr {$y1 <= $band_y0}]] }
    req2_* - req3_* { set want [list west M6 [expr {$y0 >= $band_y0}]] }
    rsp* { set want [list east M4 [expr {$y1 <= $band_y0}]] }
    ord_* - clk - axi_clk { set want [list north M5 [expr {$x0 >= $gap_x0 && $x1 <= $gap_x1}]] }
    default { set want [list south M5 1] }
  }
  lassign $want want_side want_layer in_range
  if {$side ne $want_side || $layer ne $want_layer || !$in_range} {
    fail "port $name is on the $side edge on $layer, not on the $want_side edge on $want_layer in its range"
  }
}

# ROUTING LAYERS
# Signals on M2 to M7, the supply mesh alone on M8 and M9.
foreach {variable value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable *= *(\\S+)" $settings -> set_value] || $set_value ne $value} {
    fail "the flow does not set $variable to $value"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[[$shape getTechLayer] getName] in {M8 M9}} { fail "signal net [$net getName] has a special wire on M8 or M9" }
    }
  }
}

# SCAN CHAINS
# Follows each chain from scan_in to scan_out. Between two scan flip-flops the
# chain may pass buffers, hold buffers and inverters that repair put in; the next link is the
# one SI pin (or the scan output) behind them.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

proc next_links {net} {
  set links {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend links [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend links $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $links
}

set in_chain [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set links [next_links [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$length < 100000} {
    if {[llength $links] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}]: [llength $links] next links"
      break
    }
    set link [lindex $links 0]
    if {$link eq "scan_out\[$chain\]"} {
      set ended 1
      break
    }
    if {[string match scan_out* $link]} {
      fail "chain $chain ends at $link"
      break
    }
    dict incr in_chain [$link getName]
    lappend clocks [clock_port [$link findITerm CLK]]
    set last [$link getName]
    incr length
    set links [next_links [[$link findITerm QN] getNet]]
  }
  if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\]" }
  set clocks [lsort -unique $clocks]
  set want [expr {$chain == 15 ? "axi_clk" : "clk"}]
  if {$clocks ne $want} { fail "chain $chain holds flip-flops of $clocks, not of $want alone" }
  foreach pattern $::scan_exclude {
    if {[string match $pattern $last]} { fail "chain $chain ends on the synchronizer stage $last" }
  }
  puts "chain $chain: $length flip-flops on $clocks"
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master_name]} {
    if {![dict exists $in_chain $name]} { fail "scan flip-flop $name is on no chain" }
    if {[dict exists $in_chain $name] && [dict get $in_chain $name] > 1} { fail "scan flip-flop $name is on two chains" }
  } elseif {[string match DFF* $master_name]} {
    set allowed 0
    foreach pattern $::scan_exclude { if {[string match $pattern $name]} { set allowed 1 } }
    if {!$allowed} { fail "flip-flop $name is not a scan flip-flop" }
  }
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 64} { fail "scan_en drives $enable_loads pins straight, with no buffer tree" }

# SPARE CELLS
# Clusters named spare_r<row>c<column> on the lattice that the floorplan gives.
# The logic band takes three rows: at its lower edge, in its middle and under
# the strip whose soft blockages end at the band's lower edge. Along a row the
# columns stand 20 um apart, every second one taken, centred on the gap (column
# 6). The gap takes five rows from 8 um above the band's lower edge to under
# the north registers' region, alternately one cluster at each of its edges
# and one on its centre line, the edges first.
set spare_kinds {
  inv   INVx2_ASAP7_75t_L   3
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2  NOR2x1_ASAP7_75t_L  6
  ao22  AO22x1_ASAP7_75t_L  1
  oa22  OA22x2_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L   1
  delay HB1xp67_ASAP7_75t_L 2
  dff   SDFHx1_ASAP7_75t_L  2
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
set axi_spare {axidff SDFHx1_ASAP7_75t_L 2}
set spare_pitch 20.0
set spare_inset 1.5
set spare_width 8.0
set spare_height 3.0
set spare_reach 3.0

set strip_y0 ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && abs([um [$box yMax]] - $band_y0) < 0.001} {
    if {$strip_y0 eq "" || [um [$box yMin]] < $strip_y0} { set strip_y0 [um [$box yMin]] }
  }
}
set ord_pins [$block findRegion ord_pins]
set lattice [dict create]
if {$strip_y0 eq ""} {
  fail "no soft blockage ends at the macro band's lower edge, so the spares' lattice is unknown"
} elseif {$ord_pins eq "NULL"} {
  fail "no region ord_pins, so the spares' lattice in the gap is unknown"
} else {
  set gap_centre [expr {($gap_x0 + $gap_x1) / 2}]
  set row 0
  foreach y [list [expr {$core_y0 + 0.84}] [expr {($core_y0 + 0.84 + $strip_y0 - $spare_inset) / 2}] \
      [expr {$strip_y0 - $spare_inset}]] {
    for {set column [expr {$row % 2}]} {$column <= 12} {incr column 2} {
      set x [expr {$gap_centre + $spare_pitch * ($column - 6)}]
      if {$x < $core_x0 - $spare_pitch || $x > $core_x1 + $spare_pitch} continue
      set x [expr {min(max($x, $core_x0 + $spare_inset), $core_x1 - $spare_inset)}]
      dict set lattice "spare_r${row}c${column}" [list $x $y]
    }
    incr row
  }
  set gap_bottom [expr {$band_y0 + 8.0}]
  set gap_top [expr {[um [[lindex [$ord_pins getBoundaries] 0] yMin]] - $spare_inset}]
  for {set k 0} {$k < 5} {incr k} {
    set y [expr {$gap_bottom + ($gap_top - $gap_bottom) * $k / 4.0}]
    if {$k % 2 == 0} {
      dict set lattice "spare_r${row}c5" [list [expr {$gap_x0 + $spare_inset}] $y]
      dict set lattice "spare_r${row}c7" [list [expr {$gap_x1 - $spare_inset}] $y]
    } else {
      dict set lattice "spare_r${row}c6" [list $gap_centre $y]
    }
    incr row
  }
}

# Cells of each cluster, by kind
set clusters [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_r[0-9]+c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    fail "spare cell $name is named in no cluster and kind"
    continue
  }
  set cells [expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {}}]
  dict lappend cells $kind $inst
  dict set clusters $cluster $cells
  incr spare_count
}

set axi_clusters 0
set widest 0.0
set tallest 0.0
set farthest 0.0
dict for {cluster point} $lattice {
  if {![dict exists $clusters $cluster]} {
    fail "spare cluster $cluster is missing"
    continue
  }
  set cells [dict get $clusters $cluster]
  set kinds $spare_kinds
  if {[dict exists $cells axidff]} {
    lappend kinds {*}$axi_spare
    incr axi_clusters
  }
  set known [lmap {kind cell count} $kinds { set kind }]
  dict for {kind insts} $cells {
    if {$kind ni $known} { fail "spare cluster $cluster holds [llength $insts] cells of no spare kind ($kind)" }
  }

  # Kinds, counts, ties and clocks
  set tie_low "${cluster}_lo"
  foreach {kind cell count} $kinds {
    set insts [expr {[dict exists $cells $kind] ? [dict get $cells $kind] : {}}]
    if {[llength $insts] != $count} {
      fail "spare cluster $cluster holds [llength $insts] $kind cells, not $count"
    }
    foreach inst $insts {
      set name [$inst getName]
      if {[[$inst getMaster] getName] ne $cell} {
        fail "spare $name is a [[$inst getMaster] getName], not $cell"
        continue
      }
      switch $kind {
        dff - axidff {
          set want [expr {$kind eq "dff" ? "clk" : "axi_clk"}]
          if {[clock_port [$inst findITerm CLK]] ne $want} { fail "spare $name is not clocked by $want" }
          set net [[$inst findITerm D] getNet]
          if {$net eq "NULL" || [$net getName] ne $tie_low} { fail "spare $name has its D pin off $tie_low" }
        }
        tiehi - tielo {}
        default {
          if {![$inst isDoNotTouch]} { fail "spare $name is not dont_touch" }
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              set net [$iterm getNet]
              if {$net eq "NULL" || [$net getName] ne $tie_low} {
                fail "spare $name has pin [[$iterm getMTerm] getName] off $tie_low"
              }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
              fail "spare $name drives a load"
            }
          }
        }
      }
    }
  }
  set net [$block findNet $tie_low]
  set drivers [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}
  }]}]
  if {$drivers ne [list "${cluster}_tielo_0"]} { fail "spare net $tie_low is driven by [llength $drivers] cells, not its cluster's tie-low" }

  # Extent and centre
  set x0 ""
  set sum_x 0.0
  set sum_y 0.0
  set number 0
  dict for {kind insts} $cells {
    foreach inst $insts {
      set box [$inst getBBox]
      lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] bx0 by0 bx1 by1
      if {$x0 eq ""} { lassign [list $bx0 $by0 $bx1 $by1] x0 y0 x1 y1 }
      lassign [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($bx0 + $bx1) / 2}]
      set sum_y [expr {$sum_y + ($by0 + $by1) / 2}]
      incr number
    }
  }
  if {$x1 - $x0 > $spare_width || $y1 - $y0 > $spare_height} {
    fail [format "spare cluster %s spans %.2f by %.2f um, over %.0f by %.0f um" $cluster [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
      $spare_width $spare_height]
  }
  lassign $point px py
  set distance [expr {hypot($sum_x / $number - $px, $sum_y / $number - $py)}]
  if {$distance > $spare_reach} {
    fail [format "spare cluster %s has its centre %.2f um from its lattice point (%.2f, %.2f)" $cluster $distance $px $py]
  }
  set widest [expr {max($widest, $x1 - $x0)}]
  set tallest [expr {max($tallest, $y1 - $y0)}]
  set farthest [expr {max($farthest, $distance)}]
}
dict for {cluster cells} $clusters {
  if {![dict exists $lattice $cluster]} { fail "spare cluster $cluster is not on the lattice" }
}
if {[dict size $lattice] != 28} { fail "[dict size $lattice] points on the spares' lattice, not 28" }
if {$axi_clusters == 0} { fail "no spare cluster holds axi_clk flip-flops" }

# THRESHOLDS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} { incr slvt }
}
if {$slvt > 0.25 * $cells} { fail "$slvt of $cells cells are SLVT, over 25%" }

# VERDICT
puts [format "utilization at floorplan %.2f%%, aspect %.4f, gap %.2f um, SLVT %d of %d cells" \
  [expr {100 * $utilization}] $aspect [expr {$gap_x1 - $gap_x0}] $slvt $cells]
puts [format "spares %d cells in %d clusters, axi_clk flip-flops in %d, at most %.2f by %.2f um, centres at most %.2f um off" \
  $spare_count [dict size $clusters] $axi_clusters $widest $tallest $farthest]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
  puts "FPCHECK FAIL: [llength $failures] faults"
  exit 1
}
puts "FPCHECK PASS"
