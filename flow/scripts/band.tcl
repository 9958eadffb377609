# MACRO BAND GEOMETRY
# Four banks of two macros along the north edge of the core. In each pair the
# low macro is mirrored, so both macros face the channel between them. Banks 0
# and 1 sit against the west edge, banks 2 and 3 against the east edge, and the
# rest of the width is the central gap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel_width $::env(BAND_CHANNEL_WIDTH)
set pair_width [expr {2 * $macro_width + $channel_width}]

# The macros' pins on M4 must stand on M4 tracks, so the band's lower edge is
# the highest one below the core's top edge that puts them there.
set pin_y ""
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach shape [[lindex [$mterm getMPins] 0] getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M4"} { set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}] }
  }
  if {$pin_y ne ""} break
}
set track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
if {$pin_y eq "" || $track_grid eq "NULL"} {
  error "no M4 pin on the macro or no M4 tracks to put it on"
}
set band_y0_dbu ""
foreach track [$track_grid getGridY] {
  if {$track - $pin_y + [$macro_master getHeight] <= [$core yMax]} { set band_y0_dbu [expr {$track - $pin_y}] }
}
set band_y0 [expr {$core_y1 - $macro_height}]
if {$band_y0_dbu != [$core yMax] - [$macro_master getHeight]} {
  set band_y0 [expr {$band_y0_dbu / double($dbu)}]
}

set gap_x0 [expr {$core_x0 + 2 * $pair_width}]
set gap_x1 [expr {$core_x1 - 2 * $pair_width}]
set gap_min $::env(BAND_GAP_MIN)
if {$gap_x1 - $gap_x0 < $gap_min} {
  error [format "central gap of %.2f um is under %.1f um" [expr {$gap_x1 - $gap_x0}] $gap_min]
}

# Lower left corner of each pair, by bank
set pair_x [list $core_x0 [expr {$core_x0 + $pair_width}] [expr {$core_x1 - 2 * $pair_width}] [expr {$core_x1 - $pair_width}]]
