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
set channel_width 11.0
set pair_width [expr {2 * $macro_width + $channel_width}]
set band_y0 [expr {$core_y1 - $macro_height}]

set gap_x0 [expr {$core_x0 + 2 * $pair_width}]
set gap_x1 [expr {$core_x1 - 2 * $pair_width}]
set gap_min 30.0
if {$gap_x1 - $gap_x0 < $gap_min} {
  error [format "central gap of %.2f um is under %.1f um" [expr {$gap_x1 - $gap_x0}] $gap_min]
}

# Lower left corner of each pair, by bank
set pair_x [list $core_x0 [expr {$core_x0 + $pair_width}] [expr {$core_x1 - 2 * $pair_width}] [expr {$core_x1 - $pair_width}]]
