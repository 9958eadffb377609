set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT)
if {[info exists ::env(PATCH)]} { source $::env(PATCH) }
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set failures {}
set bounds $::env(CLOCK_BOUNDS)

# REGISTERS ON PORT PATHS
# Flip-flops reached from an input port, or reaching an output port, through
# combinational cells alone. Clocks and the ports that case analysis holds are
# left out, since those reach every register.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}
}

proc walk_forward {net seen} {
  upvar $seen visited
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

proc walk_backward {net seen} {
  upvar $seen visited
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend queue [$input getNet] }
      }
    }
  }
  return $found
}

set port_registers {}
set forward {}
set backward {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in {clk axi_clk scan_en test_mode}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set found [walk_forward [$bterm getNet] forward]
  } else {
    set found [walk_backward [$bterm getNet] backward]
  }
  # The database escapes the brackets of a name, the timer does not.
  foreach name $found {
    dict set port_registers [string map {\\ {}} $name] 1
  }
}

# LATENCY BY CLOCK
# Each register's clock pin, midway between the early and late arrival of the
# rising edge, which is the arrival without derates. The north-edge registers
# have branches of their own, 40 ps early on purpose: they count in the
# insertion and the port window, not in the tree's skew.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set late {}
  set tree {}
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {[get_property [get_lib_cells -of_objects $cell] name] eq "fakeram_256x128"} {
      lappend macros [list $cell_name $arrival]
      continue
    }
    dict set late $cell_name $arrival
    if {![string match u_ord.* $cell_name] || ![dict exists $port_registers $cell_name]} {
      lappend tree $arrival
    }
  }
  if {[dict size $late] == 0} {
    lappend failures "$name: no registers on the clock"
    continue
  }
  set values [dict values $late]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {[tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree]}]
  puts [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f, tree skew %.1f ps" \
    $corner $name [llength $values] [tcl::mathfunc::min {*}$values] $insertion $mean $skew]
  set macro_offsets {}
  foreach entry $macros {
    lassign $entry cell_name arrival_late
    set offset [expr {$arrival_late - $mean}]
    lappend macro_offsets $offset
    puts [format "%s %s: macro %s at %.1f ps (%+.1f from the mean)" $corner $name $cell_name $arrival_late $offset]
  }

  # MACRO WINDOW
  # The macros share one early clock, so at SS all of them must stand within
  # MACRO_WINDOW ps of each other.
  if {[llength $macro_offsets] > 0} {
    set earliest [tcl::mathfunc::min {*}$macro_offsets]
    set latest [tcl::mathfunc::max {*}$macro_offsets]
    set spread [expr {$latest - $earliest}]
    puts [format "%s %s: macros %+.1f to %+.1f ps from the mean, spread %.1f ps, window %.1f ps" \
      $corner $name $earliest $latest $spread $::env(MACRO_WINDOW)]
    if {$corner eq "SS" && $spread > $::env(MACRO_WINDOW)} {
      lappend failures [format "%s: macros spread over %.1f ps, over the window of %.1f" $name $spread $::env(MACRO_WINDOW)]
    }
  }

  # Port registers may stand 5% of the period or 30 ps from the mean, whichever is more.
  set window [expr {max(0.05 * [get_property $clock period], 30.0)}]
  set worst_offset 0.0
  set worst_register ""
  set apart {}
  dict for {cell_name arrival_late} $late {
    if {![dict exists $port_registers $cell_name]} continue
    set offset [expr {$arrival_late - $mean}]
    set listed 0
    foreach pattern $::env(OFFSET_REGISTERS) {
      if {[string match $pattern $cell_name]} { set listed 1 }
    }
    if {$listed} {
      lappend apart $offset
      continue
    }
    if {abs($offset) > abs($worst_offset)} {
      set worst_offset $offset
      set worst_register $cell_name
    }
  }
  puts [format "%s %s: port registers up to %+.1f ps from the mean (%s), window %.1f ps" \
    $corner $name $worst_offset $worst_register $window]
  if {[llength $apart] > 0} {
    puts [format "%s %s: %d port registers clocked apart, %+.1f to %+.1f ps from the mean" $corner $name \
      [llength $apart] [tcl::mathfunc::min {*}$apart] [tcl::mathfunc::max {*}$apart]]
  }
  if {abs($worst_offset) > $window} {
    lappend failures [format "%s: port register %s %+.1f ps from the mean, over %.1f" $name $worst_register $worst_offset $window]
  }

  if {![dict exists $bounds $name]} {
    lappend failures "$name: no bound given"
    continue
  }
  # Insertion is bounded at SS, skew at every corner.
  lassign [dict get $bounds $name] insertion_bound skew_bound
  if {$corner eq "SS" && $insertion > $insertion_bound} {
    lappend failures [format "%s: insertion %.1f ps over %.1f" $name $insertion $insertion_bound]
  }
  if {$skew > $skew_bound} {
    lappend failures [format "%s: tree skew %.1f ps over %.1f" $name $skew $skew_bound]
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $corner $failure"
}
if {[llength $failures] > 0} {
  puts "CLOCK CHECK $corner FAIL: [llength $failures] faults"
  exit 1
}
puts "CLOCK CHECK $corner PASS"
