set failures 0

# LIMITS
# A limit that is set must be a whole number of cells.
set limits [dict create]
foreach {class variable} {total HOLD_LIMIT_TOTAL shift HOLD_LIMIT_SHIFT register HOLD_LIMIT_REGISTER
  port HOLD_LIMIT_PORT routed HOLD_LIMIT_ROUTED} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  if {![string is digit -strict $::env($variable)]} {
    puts "FAIL $variable is '$::env($variable)', not a count of cells"
    incr failures
    continue
  }
  dict set limits $class $::env($variable)
}

# Hold cells are the buffers that the router's hold repair inserts, which it
# names hold followed by a number. Every other buffer or delay cell must carry
# the name of a known origin: synthesis (_N_), the clock trees (clkbuf_), port
# buffers (input, output, scan_out_N_buffer), the north strip's scan buffers
# (*_scan_buffer) and the setup and slew repair (rebuffer, load_slew). A buffer
# of any other name fails the check, since it may be a hold cell left uncounted.
proc hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc known_buffer {inst} {
  regexp {^(_[0-9]+_|clkbuf_.*|input[0-9]+|output[0-9]+|scan_out_[0-9]+_buffer|.*_scan_buffer|rebuffer[0-9]+|load_slew[0-9]+)$} \
    [$inst getName]
}

# SPARE CELLS
# The spare clusters name their cells spare_r<row>c<column>_<kind>_<number>,
# and each kind has its own cell. Spares are no hold cells and stay out of the
# total, but a spare buffer or delay cell whose output is in use is counted in
# the class of its paths. Repair may resize the spare flip-flops.
set spare_cells {
  inv    INVx2_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  ao22   AO22x1_ASAP7_75t_L
  oa22   OA22x2_ASAP7_75t_L
  xor2   XOR2x1_ASAP7_75t_L
  buf    BUFx4_ASAP7_75t_L
  delay  HB1xp67_ASAP7_75t_L
  dff    SDFH*
  axidff SDFH*
  tiehi  TIEHIx1_ASAP7_75t_L
  tielo  TIELOx1_ASAP7_75t_L
}

proc spare_kind {inst} {
  if {[regexp {^spare_r[0-9]+c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} { return $kind }
  return ""
}

proc output_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { return 1 }
  }
  return 0
}

# EARLIER DATABASE
# Hold cells whose names are not in it were added by the routed repair.
set compared [expr {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""}]
set before_names {}
if {$compared} {
  if {![file isfile $::env(BEFORE)]} {
    puts "FAIL no database $::env(BEFORE)"
    puts "hold-cells: not counted: FAIL"
    exit 1
  }
  read_db $::env(BEFORE)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[hold_cell $inst]} { dict set before_names [$inst getName] 1 }
  }
  ord::clear
}

# DATABASE
if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  puts "FAIL no database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {given}}]"
  puts "hold-cells: not counted: FAIL"
  exit 1
}
read_db $::env(DATABASE)
if {[info exists ::env(PATCH)]} { source $::env(PATCH) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PATH ENDS AND STARTS
# The kinds of ends and starts of each net are found once, through the
# combinational cells, and kept, so the netlist is walked once each way.
proc sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc signal {iterm} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc ends_of {net} {
  global ends
  if {$net eq "NULL"} { return {} }
  set id [$net getId]
  if {[info exists ends($id)]} { return $ends($id) }
  set ends($id) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { lappend kinds port }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![signal $iterm]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend kinds clock
    } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds scan_in
    } elseif {[sequential $master]} {
      lappend kinds data
    } else {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} { lappend kinds {*}[ends_of [$output getNet]] }
      }
    }
  }
  set ends($id) [lsort -unique $kinds]
}

proc starts_of {net} {
  global starts
  if {$net eq "NULL"} { return open }
  set id [$net getId]
  if {[info exists starts($id)]} { return $starts($id) }
  set starts($id) loop
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { lappend kinds port }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || ![signal $iterm]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[sequential $master]} {
      lappend kinds register
    } elseif {[string match TIE* [$master getName]]} {
      lappend kinds constant
    } else {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [signal $input]} { lappend kinds {*}[starts_of [$input getNet]] }
      }
    }
  }
  if {[llength $kinds] == 0} { set kinds open }
  set starts($id) [lsort -unique $kinds]
}

# CLASSES
# A cell is a port cell when a port starts or ends any path through it, so the
# scan inputs' cells are port cells. Of the rest, a cell whose paths all end at
# SI pins is a shift cell and any other a register cell. Ties start no timed
# path and are left out of the starts.
set classes {shift register port total routed}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  set masters($class) {}
}
foreach class {shift register port total} {
  dict set count routed_$class 0
}
set spare_count [dict create]
set spare_area [dict create]
set spare_used [dict create]
set spare_notes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set kind [spare_kind $inst]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind ne ""} {
    if {![dict exists $spare_cells $kind]} {
      puts "FAIL $name is a [$master getName] named as a spare of no known kind"
      incr failures
      continue
    }
    if {![string match [dict get $spare_cells $kind] [$master getName]]} {
      puts "FAIL $name is a [$master getName], not the [dict get $spare_cells $kind] of a spare $kind"
      incr failures
      continue
    }
    if {![dict exists $spare_count $kind]} {
      dict set spare_count $kind 0
      dict set spare_area $kind 0.0
      dict set spare_used $kind 0
    }
    dict incr spare_count $kind
    dict set spare_area $kind [expr {[dict get $spare_area $kind] + $cell_area}]
    dict incr spare_masters($kind) [$master getName]
    if {![regexp {^(BUF|HB)} [$master getName]] || ![output_in_use $inst]} continue
    dict incr spare_used $kind
  } elseif {![hold_cell $inst]} {
    if {[regexp {^(BUF|HB)} [$master getName]] && ![known_buffer $inst]} {
      puts "FAIL $name is a [$master getName] of no known origin"
      incr failures
    }
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![signal $iterm]} continue
    if {[$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    if {[$iterm getIoType] eq "OUTPUT"} { lappend outputs $iterm }
  }
  if {![regexp {^(BUF|HB)} [$master getName]] || [llength $inputs] != 1 || [llength $outputs] != 1} {
    puts "FAIL $name is a [$master getName], not a buffer"
    incr failures
    continue
  }

  set end [ends_of [[lindex $outputs 0] getNet]]
  set start [lsearch -all -inline -not [starts_of [[lindex $inputs 0] getNet]] constant]
  if {[llength $end] == 0} {
    puts "FAIL $name reaches no register or port"
    incr failures
    continue
  }
  if {"clock" in $end} {
    puts "FAIL $name reaches a clock pin"
    incr failures
    continue
  }
  if {[llength $start] == 0 || "open" in $start || "loop" in $start} {
    puts "FAIL $name is driven from no register or port"
    incr failures
    continue
  }
  if {"port" in $start || "port" in $end} {
    set class port
  } elseif {$end eq "scan_in"} {
    set class shift
  } else {
    set class register
  }

  set counted [list total $class]
  if {$kind ne ""} {
    lappend spare_notes "spare $name is in use, counted as a $class cell"
  } elseif {$compared && ![dict exists $before_names $name]} {
    lappend counted routed
    dict incr count routed_$class
    dict incr count routed_total
  }
  foreach group $counted {
    dict incr count $group
    dict set area $group [expr {[dict get $area $group] + $cell_area}]
    dict incr masters($group) [$master getName]
  }
}

# TABLE
set stage [file rootname [file tail $::env(DATABASE)]]
if {$compared} { append stage ", routed repair against [file rootname [file tail $::env(BEFORE)]]" }
puts "hold cells of $stage"
puts [format "%-14s %6s %9s %7s  %s" class cells "area um2" routed masters]
foreach class $classes {
  if {$class eq "routed" && !$compared} continue
  set label [dict get {shift shift register register port port total total routed "routed repair"} $class]
  set routed [expr {$compared && $class ne "routed" ? [dict get $count routed_$class] : "-"}]
  set by_master [lmap {master number} $masters($class) { string cat "$number $master" }]
  puts [format "%-14s %6d %9.2f %7s  %s" $label [dict get $count $class] [dict get $area $class] $routed \
    [join [lsort -decreasing -integer -index 0 $by_master] {, }]]
}

# SPARES BY KIND
if {[dict size $spare_count] == 0} {
  puts "spare cells: none"
} else {
  puts [format "%-14s %6s %9s %7s  %s" "spare kind" cells "area um2" "in use" masters]
  set spare_total 0
  set spare_total_area 0.0
  foreach {kind pattern} $spare_cells {
    if {![dict exists $spare_count $kind]} continue
    set used [expr {[regexp {^(BUF|HB)} $pattern] ? [dict get $spare_used $kind] : "-"}]
    set by_master [lmap {master number} $spare_masters($kind) { string cat "$number $master" }]
    puts [format "%-14s %6d %9.2f %7s  %s" "spare $kind" [dict get $spare_count $kind] [dict get $spare_area $kind] $used \
      [join [lsort -decreasing -integer -index 0 $by_master] {, }]]
    incr spare_total [dict get $spare_count $kind]
    set spare_total_area [expr {$spare_total_area + [dict get $spare_area $kind]}]
  }
  puts [format "%-14s %6d %9.2f %7d" "spare total" $spare_total $spare_total_area [tcl::mathop::+ {*}[dict values $spare_used]]]
}
foreach note $spare_notes { puts $note }

# VERDICT
dict for {class limit} $limits {
  if {$class eq "routed" && !$compared} {
    puts "FAIL a limit on the routed repair needs an earlier database"
    incr failures
  } elseif {[dict get $count $class] > $limit} {
    puts "FAIL [dict get $count $class] $class hold cells are over the limit of $limit"
    incr failures
  }
}
set routed [expr {$compared ? "; routed repair [dict get $count routed]" : ""}]
set result [expr {$failures > 0 ? "FAIL" : "PASS"}]
puts [format "hold-cells: %d cells (shift %d, register %d, port %d%s): %s" [dict get $count total] \
  [dict get $count shift] [dict get $count register] [dict get $count port] $routed $result]
if {$failures > 0} { exit 1 }
