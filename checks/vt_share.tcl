set limit $::env(SLVT_LIMIT)
set failures 0
set shares {}
if {[llength $::env(DATABASES)] == 0} {
  puts "FAIL no database given"
  incr failures
}

# Taps, fill and decap cells are left out of the count, and so are the macros.
foreach database $::env(DATABASES) {
  if {![file isfile $database]} {
    puts "FAIL no database $database"
    incr failures
    continue
  }
  read_db $database
  if {[info exists ::env(PATCH)]} { source $::env(PATCH) }
  set block [ord::get_db_block]

  set cells 0
  set count [dict create SL 0 L 0 R 0]
  set left_out [dict create macros 0 taps 0 fill 0 decap 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr left_out macros
      continue
    }
    if {[string match *WELLTAP* [$master getType]] || [string match TAPCELL* $name]} {
      dict incr left_out taps
      continue
    }
    if {[string match *SPACER* [$master getType]] || [string match FILLER* $name]} {
      dict incr left_out fill
      continue
    }
    if {[string match DECAP* $name]} {
      dict incr left_out decap
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      puts "FAIL [$inst getName] is a $name, of no known threshold"
      incr failures
      continue
    }
    incr cells
    dict incr count $vt
  }

  set stage [file rootname [file tail $database]]
  set share [expr {$cells > 0 ? 100.0 * [dict get $count SL] / $cells : 100.0}]
  puts [format "%s: %d SLVT, %d LVT, %d RVT of %d cells, SLVT %.2f%%, without %s" $stage \
    [dict get $count SL] [dict get $count L] [dict get $count R] $cells $share \
    [join [lmap {kind number} $left_out { string cat "$number $kind" }] {, }]]
  if {$share > $limit} {
    puts "FAIL $stage: [dict get $count SL] SLVT of $cells cells is over $limit%"
    incr failures
  }
  lappend shares [format "%s %.2f%%" $stage $share]
  ord::clear
}

set result [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts "vt-check: SLVT [join $shares {, }] of cells, limit $limit%: $result"
if {$failures > 0} { exit 1 }
