# TAPS AND END CAPS
# The tap cell also ends each row piece. The sign-off rule wants a tap within
# 30 um along both wells, so the taps stand at most 25 um apart in each row,
# offset row by row.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROW PIECES
# Rows cut by the macros leave short pieces in the channels and beside the band.
# Each piece that got no tap gets one in its middle.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach tap $tapped {
    lassign $tap x0 y0 x1
    if {$y0 == [$box yMin] && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} continue
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$master getWidth]) / 2 / $site_width) * $site_width}]
  set tap [odb::dbInst_create $block $master "TAP_SHORT_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "Taps: [llength $tapped] from tapcell, $added more in short row pieces"
