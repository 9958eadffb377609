# BUMP SITES
# Each rail's bumps stand 43.2 um apart both ways, on every second M9 strap of
# that rail, and the two rails alternate, so a VSS bump sits midway between four
# VDD bumps. The mesh is symmetric about the die's vertical centre line, which
# the two rails' columns share as mirror images. The rows are set by the macro
# band, which draws most of the power: they stand 10.8 and 32.4 um either side
# of the band's centre line, so both rails have a row in each half of the band.
# A bump is a 16 um pad whose current enters the M9 strap under it at five
# points, 3 um apart. The table is written for the sign-off configuration.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 43.2
set pad_points {-6 -3 0 3 6}

# Centres and lengths of a net's vertical straps on a layer, in um
proc vertical_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDX] > [$box getDY]} continue
      dict set straps [format %.3f [expr {([$box xMin] + [$box xMax]) / 2000.0}]] \
        [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  return $straps
}

# Macro band
set macros {}
set band_y 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  lappend macros [list [$inst getName] $x $y]
  set band_y [expr {$band_y + $y}]
}
set band_y [expr {$band_y / [llength $macros]}]

set table {}
set sites {}
foreach rail {VDD VSS} first_column {0 1} row_offset {-32.4 -10.8} {
  set straps [vertical_straps [$block findNet $rail] M9]
  set columns [lsort -real [dict keys $straps]]
  set lines {}
  set bumps 0
  for {set i $first_column} {$i < [llength $columns]} {incr i 2} {
    set x [lindex $columns $i]
    lassign [dict get $straps $x] strap_y0 strap_y1
    set first_row [expr {$band_y + $row_offset - $pitch * floor(($band_y + $row_offset - $strap_y0) / $pitch)}]
    for {set y $first_row} {$y + 6.0 <= $strap_y1} {set y [expr {$y + $pitch}]} {
      if {$y - 6.0 < $strap_y0} continue
      set points {}
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
      lappend lines "  [join $points {, }],"
      dict lappend sites $rail [list $x $y]
      incr bumps
    }
  }
  puts stderr "$rail: $bumps bumps"
  lappend table "sources.$rail = \[\n[join $lines \n]\n\]"
}

# Distance from each macro's centre to the nearest bump of each rail, against
# the half-diagonal of the bump array
foreach rail {VDD VSS} {
  set worst 0.0
  set worst_macro ""
  foreach macro $macros {
    lassign $macro name x y
    set nearest 1e9
    foreach site [dict get $sites $rail] {
      lassign $site site_x site_y
      set nearest [expr {min($nearest, hypot($x - $site_x, $y - $site_y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_macro $name
    }
  }
  puts stderr [format "%s: farthest macro %s, %.1f um from a bump (half-diagonal %.1f um)" \
    $rail $worst_macro $worst [expr {$pitch / sqrt(2.0)}]]
  foreach site [dict get $sites $rail] {
    puts stderr [format "%s site %.3f %.3f" $rail {*}$site]
  }
}
puts [join $table "\n"]
