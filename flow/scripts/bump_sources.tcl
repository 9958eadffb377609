# BUMP SITES
# Each rail's bumps stand on every second M9 strap of that rail, and the two
# rails alternate, so a VSS bump sits midway between four VDD bumps. The mesh is
# symmetric about the die's vertical centre line, which the two rails' columns
# share as mirror images. The rows stand two M8 pitches apart and are set by
# the macro band, which draws most of the power: they stand a half and one and
# a half M8 pitches either side of the band's centre line, so both rails have a
# row in each half of the band. A bump is a 16 um pad whose current enters the
# M9 strap under it at five points, 3 um apart. The table is written for the
# sign-off configuration.
#
# The script stops on a macro without an M9 strap of each rail over it, and on
# a macro farther than BUMP_REACH (the specification's 30.5 um) from a bump of
# either rail.
read_db $::env(LAYOUT)
if {[info exists ::env(PATCH)]} { source $::env(PATCH) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(BUMP_REACH)
set pad_points {-6 -3 0 3 6}
set failures {}

# Centres and extents of a net's straps on a layer, in um, keyed by the centre
# across the strap
proc straps {net layer direction} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$direction eq "vertical"} {
        if {[$box getDX] > [$box getDY]} continue
        dict set straps [format %.3f [expr {([$box xMin] + [$box xMax]) / 2000.0}]] \
          [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      } else {
        if {[$box getDY] > [$box getDX]} continue
        dict set straps [format %.3f [expr {([$box yMin] + [$box yMax]) / 2000.0}]] 1
      }
    }
  }
  return $straps
}

# MESH PITCHES
set m8_rows [lsort -real [dict keys [straps [$block findNet VDD] M8 horizontal]]]
if {[llength $m8_rows] < 2} {
  error "VDD has [llength $m8_rows] M8 straps, too few to find the mesh's pitch"
}
set row_pitch [expr {round(2000 * ([lindex $m8_rows 1] - [lindex $m8_rows 0])) / 1000.0}]

# MACRO BAND
set macros {}
set band_y 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / 1000.0}]
  set x1 [expr {[$box xMax] / 1000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  lappend macros [list [$inst getName] $x0 $x1 $y]
  set band_y [expr {$band_y + $y}]
}
set band_y [expr {$band_y / [llength $macros]}]

# STRAPS OVER THE MACROS
foreach rail {VDD VSS} {
  set rail_straps [straps [$block findNet $rail] M9 vertical]
  foreach macro $macros {
    lassign $macro name x0 x1
    set over 0
    dict for {centre extent} $rail_straps {
      lassign $extent strap_x0 strap_x1
      if {$strap_x0 >= $x0 && $strap_x1 <= $x1} { set over 1 }
    }
    if {!$over} { lappend failures "FAIL $name has no $rail strap on M9 over it" }
  }
}

# SITES
set table {}
set sites {}
foreach rail {VDD VSS} first_column {0 1} row_offset [list [expr {-0.75 * $row_pitch}] [expr {-0.25 * $row_pitch}]] {
  set straps [straps [$block findNet $rail] M9 vertical]
  set columns [lsort -real [dict keys $straps]]
  set lines {}
  set bumps 0
  for {set i $first_column} {$i < [llength $columns]} {incr i 2} {
    set x [lindex $columns $i]
    lassign [dict get $straps $x] strap_x0 strap_x1 strap_y0 strap_y1
    set first_row [expr {$band_y + $row_offset - $row_pitch * floor(($band_y + $row_offset - $strap_y0) / $row_pitch)}]
    for {set y $first_row} {$y + 6.0 <= $strap_y1} {set y [expr {$y + $row_pitch}]} {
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

# REACH
# Distance from each macro's centre to the nearest bump of each rail
foreach rail {VDD VSS} {
  set worst 0.0
  set worst_macro ""
  foreach macro $macros {
    lassign $macro name x0 x1 y
    set x [expr {($x0 + $x1) / 2}]
    set nearest 1e9
    if {[dict exists $sites $rail]} {
      foreach site [dict get $sites $rail] {
        lassign $site site_x site_y
        set nearest [expr {min($nearest, hypot($x - $site_x, $y - $site_y))}]
      }
    }
    if {$nearest > $reach} {
      lappend failures [format "FAIL %s is %.1f um from a %s bump, beyond the bound of %.1f um" $name $nearest $rail $reach]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_macro $name
    }
  }
  puts stderr [format "%s: farthest macro %s, %.1f um from a bump (bound %.1f um)" $rail $worst_macro $worst $reach]
  if {[dict exists $sites $rail]} {
    foreach site [dict get $sites $rail] {
      puts stderr [format "%s site %.3f %.3f" $rail {*}$site]
    }
  }
}

if {[llength $failures] > 0} {
  puts stderr [join $failures "\n"]
  error "[llength $failures] macros without a strap of each rail or out of a bump's reach"
}
puts [join $table "\n"]
