source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set ::clock_tree_built 1
source $::env(MODE_SDC_DIR)/func.sdc
source $::env(FLOW_SCRIPTS_DIR)/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco.spef
set markers_report $::env(REPORTS_DIR)/eco_drc.rpt
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin 12.0

proc extracted_slacks {stage spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps" $stage $setup $hold]
}

proc physical_only {inst} {
  expr {[[$inst getMaster] getType] ne "CORE"}
}

# START
# The 1.0 database's cells, places and masters, to report what the ECO added,
# removed, moved and resized.
extracted_slacks start $spef
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[physical_only $inst]} continue
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set touched_nets [dict create]

# OLD CONES
# The changed registers let go of their D inputs. What then drives nothing is
# swept below.
set sweep_roots {}
foreach name $eco_changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "changed register $name is not in the database" }
  set pin [$inst findITerm D]
  lappend sweep_roots [$pin getNet]
  dict set touched_nets [[$pin getNet] getName] 1
  $pin disconnect
}

# NEW REGISTERS
# Scan flip-flops of the synthesized drive and threshold, clocked from the leaf
# net of the register beside them, and linked into its scan chain right after
# it.
proc chain_successor {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return NULL
}

set new_cells {}
set new_registers {}
foreach row $eco_new {
  lassign $row name master reference
  set beside [$block findInst $reference]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} { error "no scan twin for $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  lappend new_registers $inst $beside
  # The tree's leaf nets are dont_touch, and take the new sink by name.
  foreach pin {CLK SE} {
    set net [[$beside findITerm $pin] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    dict set touched_nets [$net getName] 1
  }
}

# NEW CONES
foreach row $eco_cells {
  lassign $row name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}
foreach name $eco_nets {
  [odb::dbNet_create $block $name] setSigType SIGNAL
}
# An input port's signal is taken behind its input buffer.
proc port_signal {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

foreach row $eco_connections {
  lassign $row owner pin kind value
  set inst [$block findInst $owner]
  switch $kind {
    net { set net [$block findNet $value] }
    port { set net [port_signal [[$block findBTerm $value] getNet]] }
    register {
      lassign [split $value /] source source_pin
      set net [[[$block findInst $source] findITerm $source_pin] getNet]
    }
  }
  if {$inst eq "NULL" || $net eq "NULL"} { error "cannot connect $owner/$pin to $kind $value" }
  [$inst findITerm $pin] connect $net
  dict set touched_nets [$net getName] 1
}

# SCAN CHAINS
# Each new register follows its neighbour in that register's chain.
foreach {inst beside} $new_registers {
  set next [chain_successor [[$beside findITerm QN] getNet]]
  if {$next eq "NULL"} { error "no scan successor after [$beside getName]" }
  set chain_net [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $chain_net
  $next connect [[$inst findITerm QN] getNet]
  dict set touched_nets [$chain_net getName] 1
  puts "ECO: [$inst getName] beside [$beside getName], in its chain before [[$next getInst] getName]"
}

# SWEEP
# Gates whose outputs drive nothing are removed, back through their inputs.
# A cell with several outputs (a full adder) goes only when none of them
# drives anything.
proc dead_outputs {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} { return 0 }
  }
  return 1
}

set swept {}
set queue [lmap net $sweep_roots { $net getName }]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} continue
  foreach inst $drivers {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {![dead_outputs $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $eco_cells] cone gates and [llength $eco_new] registers added, [llength $swept] gates swept"
foreach name [lsort $swept] { puts "ECO swept: $name" }

# FIRST PLACES
# Each new cell starts at the mean of the placed cells on its nets, in passes
# from the fixed leaves inwards, then the legalizer moves only new cells.
set placed [dict create]
foreach inst [$block getInsts] { dict set placed [$inst getName] 1 }
foreach inst $new_cells { dict unset placed [$inst getName] }
foreach {inst beside} $new_registers { dict set placed [$inst getName] 1 }
for {set pass 0} {$pass < 30} {incr pass} {
  set moved 0
  foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    dict set placed [$inst getName] 1
    incr moved
  }
  if {$moved == 0} break
}

proc lock_all_but {cells} {
  set free [dict create]
  foreach inst $cells { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

set locked [lock_all_but $new_cells]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ROUTE
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $markers_report -verbose 0
extracted_slacks patched $spef

# REPAIR
# Slew and load first, since the cones load some 1.0 nets with dozens of new
# pins, then setup and hold at both corners on the extracted wires with the
# 1.0 flow's margins. Only new and resized cells may move.
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_design
source $::env(ECO_REPAIR)
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
set locked [lock_all_but $changed_cells]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental
detailed_route -output_drc $markers_report -verbose 0

# AFTER
set markers 0
if {[file exists $markers_report]} {
  set file [open $markers_report]
  set markers [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
}
puts "ECO: $markers router markers"
if {$markers > 0} { error "the ECO's detailed route left $markers markers" }
extracted_slacks repaired $spef

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHANGES
set added 0
set moved 0
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
  if {[physical_only $inst]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { incr added; continue }
  dict set kept $name 1
  lassign [dict get $start_cells $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} { incr moved }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set removed [expr {[dict size $start_cells] - [dict size $kept]}]
puts "ECO cells: $added added, $removed removed, $moved moved, $resized resized"
write_db $::env(RESULTS_DIR)/5_route.odb
