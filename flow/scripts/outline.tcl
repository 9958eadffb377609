# OUTLINE FROZEN WITH THE RTL
# The die and core are fixed in the flow's settings, so that an RTL patch, a
# synthesis setting or an ECO moves no pin, supply entry site or LEF edge. The
# floorplan stops when the synthesized cells and macros would fill more of the
# frozen core than CORE_UTILIZATION_LIMIT, a share that no layout has closed at.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {$synthesized_area / ($core_width * $core_height)}]
set limit $::env(CORE_UTILIZATION_LIMIT)

set record [open $::env(REPORTS_DIR)/outline.txt w]
puts $record [format "synthesized_area_um2 %.1f" $synthesized_area]
puts $record [format "core_um %.3f %.3f" $core_width $core_height]
puts $record [format "die_um %.3f %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $record [format "aspect %.4f" [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]]
puts $record [format "utilization %.4f" $utilization]
close $record

if {$utilization > $limit} {
  error [format "the synthesized cells and macros (%.1f um2) fill %.1f%% of the frozen core, over the limit of %.1f%%" \
    $synthesized_area [expr {100.0 * $utilization}] [expr {100.0 * $limit}]]
}
puts [format "Outline: die %s, core %s, %.1f%% filled at the floorplan" $::env(DIE_AREA) $::env(CORE_AREA) [expr {100.0 * $utilization}]]
