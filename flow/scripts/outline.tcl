# OUTLINE FROM THE SYNTHESIZED AREA
# The core holds the synthesized cells and macros at CORE_UTILIZATION_TARGET.
# Its lower left corner and its height are multiples of 2.16 um, on the row
# (0.27 um) and M4 track (0.048 um) grids at once, so that the macros' pins
# meet tracks when the macros sit against its top. The die is 1.6 times as
# wide as it is high, which the margin above the core makes exact.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect 1.6
set margin 2.16
set least_top_margin 1.0
set height_step 2.16
set site_width 0.054

set core_area [expr {$synthesized_area / $utilization}]
set slope [expr {($aspect - 1.0) * 2.0 * $margin}]
set ideal_height [expr {(-$slope + sqrt($slope * $slope + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set best ""
foreach steps [list [expr {floor($ideal_height / $height_step)}] [expr {ceil($ideal_height / $height_step)}]] {
  set height [expr {$steps * $height_step}]
  set width [expr {round($core_area / $height / $site_width) * $site_width}]
  set die_width [expr {$width + 2.0 * $margin}]
  set die_height [expr {round($die_width / $aspect * 1000.0) / 1000.0}]
  set top_margin [expr {$die_height - $margin - $height}]
  if {$top_margin < $least_top_margin} continue
  if {$best eq "" || abs($top_margin - $margin) < abs([lindex $best 4] - $margin)} {
    set best [list $width $height $die_width $die_height $top_margin]
  }
}
lassign $best core_width core_height die_width die_height top_margin

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set record [open $::env(REPORTS_DIR)/outline.txt w]
puts $record [format "synthesized_area_um2 %.1f" $synthesized_area]
puts $record [format "core_um %.3f %.3f" $core_width $core_height]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "aspect %.4f" [expr {$die_width / $die_height}]]
puts $record [format "utilization %.4f" [expr {$synthesized_area / ($core_width * $core_height)}]]
close $record
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
