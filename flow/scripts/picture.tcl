# LAYOUT PICTURE
# The router draws no pictures, so OpenROAD reads the stage's DEF and draws it.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Cells, macros and pins, without the supply grid that would hide them. The
# picture spans the die exactly, so that a point maps to a pixel by scale alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} $::env(IMAGE)

# SPARE CLUSTERS
# A spare cluster is a few microns wide, under a pixel's worth of detail at
# this size, so the outline of each cluster's gates and ties is written out in
# pixels for the picture to be marked. Spare flip-flops are left out of the
# outline, since legalization may move them a few microns from their cluster.
if {[info exists ::env(MARKS)]} {
  set scale [expr {double($::env(WIDTH)) / [$die dx]}]
  set height [expr {round([$die dy] * $scale)}]
  set margin [expr {1.5 * $dbu}]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_r[0-9]+c[0-9]+)_([a-z0-9]+)_} [$inst getName] -> cluster kind]} continue
    if {$kind in {dff axidff}} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists bounds($cluster)]} {
      lassign $bounds($cluster) x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set bounds($cluster) $corners
  }
  set file [open $::env(MARKS) w]
  foreach cluster [lsort [array names bounds]] {
    lassign $bounds($cluster) x0 y0 x1 y1
    puts $file [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $margin) * $scale)}] \
      [expr {$height - round(($y1 + $margin) * $scale)}] [expr {round(($x1 + $margin) * $scale)}] \
      [expr {$height - round(($y0 - $margin) * $scale)}]]
  }
  close $file
}

# USED SPARES
# With an ECO's mapping table, each spare that the fix uses is written out as
# well, to be marked apart from its cluster.
if {[info exists ::env(USED)] && [info exists ::env(USED_MARKS)]} {
  set scale [expr {double($::env(WIDTH)) / [$die dx]}]
  set height [expr {round([$die dy] * $scale)}]
  set margin [expr {0.5 * $dbu}]
  set table [open $::env(USED)]
  gets $table
  set file [open $::env(USED_MARKS) w]
  while {[gets $table line] >= 0} {
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst eq "NULL"} { error "no instance for the mapping table's line: $line" }
    set box [$inst getBBox]
    puts $file [format "rectangle %d,%d %d,%d" [expr {round(([$box xMin] - $margin) * $scale)}] \
      [expr {$height - round(([$box yMax] + $margin) * $scale)}] [expr {round(([$box xMax] + $margin) * $scale)}] \
      [expr {$height - round(([$box yMin] - $margin) * $scale)}]]
  }
  close $file
  close $table
}
