# SPARE CELLS
# Clusters of spare gates and scan flip-flops on a diamond lattice over the
# logic band and the central gap, so that a fix after the base layers are
# fixed needs only metal. Run after global placement, before the chains are
# stitched: detailed placement legalizes the clusters with the other cells, and
# the stitching takes the spare flip-flops into the chains of their clock.
source [file dirname [info script]]/band.tcl
source [file dirname [info script]]/clock_port.tcl
set db [ord::get_db]

# CLUSTER
# Kind, cell and count. Every combinational input and every flip-flop's D is
# tied to the cluster's tie-low cell; the tie-high cell stays free for a fix.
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
set axi_kind {axidff SDFHx1_ASAP7_75t_L 2}

# AREAS
# The strips under the macro pairs and across the gap are the soft blockages
# whose top edge is the band's lower edge; the logic band lies below them.
set strip_y0 ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMax] == round($band_y0 * $dbu)} {
    set y [expr {[$box yMin] / double($dbu)}]
    if {$strip_y0 eq "" || $y < $strip_y0} { set strip_y0 $y }
  }
}
if {$strip_y0 eq ""} {
  error "no soft blockage ends at the band's lower edge"
}
set ord_pins [$block findRegion ord_pins]
set north_strip_y0 [expr {[[lindex [$ord_pins getBoundaries] 0] yMin] / double($dbu)}]

# LATTICE
# Along a row the clusters stand 2 x 20 um apart, and each row is offset by
# 20 um from the one below, so every point of the band lies within about
# 21 um (Manhattan) of a cluster centre. The band takes three rows, at its
# lower edge, its middle and just under the strip. Clusters that would fall
# outside the core within a pitch of its edge are pulled onto it. The gap takes
# five rows from above the strip to under the north registers' strip, with
# clusters alternately at both its edges and on its centre line. The lowest
# row stands at the edges, since the band's top row has a cluster under the
# gap's centre but none under its corners.
set pitch 20.0
set inset 1.5
set gap_centre [expr {($gap_x0 + $gap_x1) / 2}]
set band_rows [list [expr {$core_y0 + 0.84}] [expr {($core_y0 + 0.84 + $strip_y0 - $inset) / 2}] [expr {$strip_y0 - $inset}]]
set gap_bottom [expr {$band_y0 + 8.0}]
set gap_top [expr {$north_strip_y0 - $inset}]

# A cluster is named by its row, counted from the south, and its lattice
# column, counted from the west, with the gap's centre line in column 6.
set sites {}
set row 0
foreach y $band_rows {
  for {set m -6} {$m <= 6} {incr m} {
    if {($m + $row) % 2} continue
    set x [expr {$gap_centre + $pitch * $m}]
    if {$x < $core_x0 - $pitch || $x > $core_x1 + $pitch} continue
    set x [expr {min(max($x, $core_x0 + $inset), $core_x1 - $inset)}]
    lappend sites [list $row [expr {$m + 6}] $x $y]
  }
  incr row
}
for {set k 0} {$k < 5} {incr k} {
  set y [expr {$gap_bottom + ($gap_top - $gap_bottom) * $k / 4.0}]
  if {$k % 2 == 0} {
    lappend sites [list $row 5 [expr {$gap_x0 + $inset}] $y]
    lappend sites [list $row 7 [expr {$gap_x1 - $inset}] $y]
  } else {
    lappend sites [list $row 6 $gap_centre $y]
  }
  incr row
}

# AXI_CLK SPARES
# A few clusters also take axi_clk flip-flops: as many as needed, the one that
# reaches most first, for every axi_clk flip-flop of the AXI slave and the
# control registers to lie within 21 um of one, as near as the lattice brings
# a clk spare.
set flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] fx fy
  set clock [clock_port [$inst findITerm CLK]]
  lappend flops [list $inst [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] $clock]
  if {$clock eq "axi_clk"} {
    lappend axi_flops [$inst getLocation]
  }
}
if {[llength $axi_flops] == 0} {
  error "no axi_clk flip-flop found"
}
set axi_reach 21.0
set axi_sites {}
set uncovered $axi_flops
while {[llength $uncovered] > 0} {
  set best ""
  set best_count 0
  foreach site $sites {
    lassign $site row column x y
    set count 0
    foreach location $uncovered {
      lassign $location fx fy
      if {abs($fx / double($dbu) - $x) + abs($fy / double($dbu) - $y) <= $axi_reach} { incr count }
    }
    if {$count > $best_count} {
      set best $site
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "[llength $uncovered] axi_clk flip-flops lie farther than $axi_reach um from every cluster"
  }
  lappend axi_sites [lrange $best 0 1]
  lassign $best row column x y
  set remaining {}
  foreach location $uncovered {
    lassign $location fx fy
    if {abs($fx / double($dbu) - $x) + abs($fy / double($dbu) - $y) > $axi_reach} { lappend remaining $location }
  }
  set uncovered $remaining
}

# NETS OF THE FLIP-FLOPS
# The scan enable reaches the flip-flops through a buffer tree, so a spare takes
# the SE net of the nearest flip-flop of its clock.
proc nearest_scan_enable {flops x y clock} {
  set best ""
  set best_distance ""
  foreach flop $flops {
    lassign $flop inst fx fy flop_clock
    if {$flop_clock ne $clock} continue
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm SE] getNet]
}
set clocks {dff clk axidff axi_clk}

# PLACEMENT OF ONE CLUSTER
# The cells stand in three rows centred on the lattice point, the kinds of one
# cell first and the middle row first, and are legalized with the rest later.
proc place_cluster {cells x y core_y0 dbu} {
  set site_width 0.054
  set row_height 0.27
  set rows [list {} {} {}]
  set widths {0 0 0}
  foreach entry [lsort -index 2 -integer -decreasing $cells] {
    lassign $entry inst width
    set shortest 1
    foreach r {0 2} {
      if {[lindex $widths $r] < [lindex $widths $shortest]} { set shortest $r }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list [list $inst $width]]]
    lset widths $shortest [expr {[lindex $widths $shortest] + $width}]
  }
  set base [expr {$core_y0 + $row_height * round(($y - $core_y0) / $row_height - 1.5)}]
  for {set r 0} {$r < 3} {incr r} {
    set cursor [expr {$site_width * round(($x - [lindex $widths $r] / 2) / $site_width)}]
    foreach entry [lindex $rows $r] {
      lassign $entry inst width
      $inst setLocation [expr {round($cursor * $dbu)}] [expr {round(($base + $r * $row_height) * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + $width}]
    }
  }
}

# CREATION
set created 0
foreach site $sites {
  lassign $site row column x y
  set cluster "spare_r${row}c${column}"
  set kinds $spare_kinds
  if {[list $row $column] in $axi_sites} { lappend kinds {*}$axi_kind }
  set tie_low [odb::dbNet_create $block "${cluster}_lo"]
  set cells {}
  foreach {kind cell count} $kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell for the spare kind $kind"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "${cluster}_${kind}_${n}"]
      switch $kind {
        tielo { [$inst findITerm L] connect $tie_low }
        tiehi {}
        dff - axidff {
          set clock [dict get $clocks $kind]
          [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
          [$inst findITerm SE] connect [nearest_scan_enable $flops $x $y $clock]
          [$inst findITerm D] connect $tie_low
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_low }
          }
        }
      }
      if {$kind ni {dff axidff}} { $inst setDoNotTouch 1 }
      lappend cells [list $inst [expr {[$master getWidth] / double($dbu)}] [expr {$count == 1}]]
      incr created
    }
  }
  $tie_low setDoNotTouch 1
  place_cluster $cells $x $y $core_y0 $dbu

  # Legalization keeps cells of no region out of a region, so a cluster in
  # the gap joins the gap's region.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
        foreach entry $cells { $region addInst [lindex $entry 0] }
      }
    }
  }
}
global_connect
puts "Spare cells: $created in [llength $sites] clusters, axi_clk flip-flops in [llength $axi_sites] of them"
