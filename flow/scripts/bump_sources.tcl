# BUMP SITES
# Each rail's bumps stand over every second M9 strap of that rail and every
# second M8 strap, 43.2 um apart both ways, and the VSS grid is offset by one
# strap pitch from the VDD grid, so that the rails' bumps alternate. A bump is
# a 16 um pad: its current enters the M9 strap under it at five points, 3 um
# apart along the strap. The table is written for the sign-off configuration.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centres of a net's straps on a layer, across them, in um
proc strap_centres {net layer vertical} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$vertical} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      }
    }
  }
  lsort -real -unique $centres
}

set table {}
foreach rail {VDD VSS} first {0 1} {
  set net [$block findNet $rail]
  set columns [strap_centres $net M9 1]
  set rows [strap_centres $net M8 0]
  set points {}
  set bumps 0
  for {set i $first} {$i < [llength $columns]} {incr i 2} {
    for {set j $first} {$j < [llength $rows]} {incr j 2} {
      set x [lindex $columns $i]
      set y [lindex $rows $j]
      foreach offset {-6 -3 0 3 6} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
      incr bumps
    }
  }
  puts stderr "$rail: $bumps bumps"
  lappend table "sources.$rail = \[[join $points {, }]\]"
}
puts [join $table "\n"]
