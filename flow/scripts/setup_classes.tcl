# Setup misses of one layout at one corner, or ends under SLACK_MAX ps, grouped
# by class: the start and end
# registers with their bit indices taken off. The layout is timed on its SPEF,
# on the global routes that its database holds (GLOBAL_ROUTE), on its global
# route's guides, or on placement estimates.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} elseif {[info exists ::env(GUIDES)]} {
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CLASS NAMES
# A register's class is its instance name without bit indices and the mapped
# cell's suffix; a port's is its bus name.
proc class_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port:$name"
  }
  set cell [file dirname $name]
  regsub {\$_.*$} $cell {} cell
  regsub -all {\\?\[[0-9]+\\?\]} $cell {} cell
  regsub -all {\.g_[a-z_]+\.} $cell {.*.} cell
  return $cell
}

set limit $::env(PATHS)
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set classes {}
set total 0.0
foreach path $paths {
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  set from [class_of [get_property $path startpoint]]
  set to [class_of [get_property $path endpoint]]
  set key "$from -> $to"
  if {![dict exists $classes $key]} {
    set levels [expr {[llength [get_property $path points]] / 2}]
    dict set classes $key [list 0 $slack $levels [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $classes $key] count worst levels start end
  dict set classes $key [list [incr count] $worst $levels $start $end]
}

puts [format "CLASSES %s: %d ends under %.1f ps, their slack summed %.1f ps" $corner [llength $paths] $slack_max $total]
set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst levels start end
  puts [format "CLASS %4d ends  worst %8.1f ps  levels %3d  %s" $count $worst $levels $key]
  puts [format "      worst path %s -> %s" $start $end]
}
if {[info exists ::env(DETAIL)]} {
  foreach row [lrange [lsort -real -index 2 $rows] 0 [expr {$::env(DETAIL) - 1}]] {
    report_checks -path_delay max -from [lindex $row 4] -to [lindex $row 5] -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
