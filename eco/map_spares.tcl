# Each gate of the fix goes on the nearest free spare of its kind, in the order
# below, and its pins are moved off the cluster's tie net onto the logic. No
# cell is added, removed, resized or moved.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)

# QUERIES
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "[$inst getName] is $master, where the fix expects $pattern"
  }
}

proc pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$inst_name/$pin_name is not connected" }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The one load of a net whose cell matches the pattern, scan inputs aside
proc load_of {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} { continue }
    if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} { lappend found $iterm }
  }
  if {[llength $found] != 1} { error "[$net getName] has [llength $found] loads of $pattern" }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}

# SPARES
# A spare is free while its output is open, or, for a flip-flop, while its D
# is on the tie net.
array set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_r(\d+)c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> row column kind]} { continue }
  if {$kind in {dff axidff}} {
    set used [expr {![string match "spare_*_lo" [[[$inst findITerm D] getNet] getName]]}]
  } else {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
  }
  if {!$used} { lappend free_spares($kind) $inst }
}

# THE FIX'S NETS AND PINS
set changed_nets [dict create]
set mapping {}
set touched_ties [dict create]

proc mark {net} { dict set ::changed_nets [$net getName] 1 }

proc logic_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    if {[$old isDoNotTouch]} {
      if {![dict exists $::touched_ties [$old getName]]} { puts "ECO DONT_TOUCH lifted from net [$old getName]" }
      dict set ::touched_ties [$old getName] 1
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

# Mean of the places that a gate joins; pins of gates not yet mapped are left out
proc target {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# Takes the free spare of a kind nearest the target, joins its pins as given
# (pin net ...) and returns it.
proc nearest_spare {kind x y} {
  set best {}
  set best_distance 1e9
  foreach inst $::free_spares($kind) {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "no free $kind spare" }
  return [list $best $best_distance]
}

proc take_spare {name kind inst distance x y connections} {
  set index [lsearch -exact $::free_spares($kind) $inst]
  set ::free_spares($kind) [lreplace $::free_spares($kind) $index $index]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "ECO DONT_TOUCH lifted from [$inst getName]"
  }
  foreach {pin_name net} $connections {
    move_pin [$inst findITerm $pin_name] $net
  }
  regexp {^spare_(r\d+c\d+)_} [$inst getName] -> cluster
  lappend ::mapping [list [$inst getName] $kind $cluster $name]
  puts [format "ECO MAP %-24s %-6s %-26s %5.1f um from (%.1f, %.1f)" $name $kind [$inst getName] $distance $x $y]
  return $inst
}

proc map_gate {name kind places connections} {
  lassign [target $places] x y
  lassign [nearest_spare $kind $x $y] inst distance
  return [take_spare $name $kind $inst $distance $x $y $connections]
}

# The gates of one level of both channels, as {name kind places connections};
# the gate nearest a free spare of its kind goes first. Returns the spares by
# gate name.
proc map_level {gates} {
  set taken [dict create]
  while {[llength $gates] > 0} {
    set best_index -1
    set best_distance 1e9
    set index 0
    foreach gate $gates {
      lassign $gate name kind places
      lassign [target $places] x y
      lassign [nearest_spare $kind $x $y] inst distance
      if {$distance < $best_distance} {
        set best_index $index
        set best_distance $distance
        set best [list $name $kind $inst $distance $x $y [lindex $gate 3]]
      }
      incr index
    }
    dict set taken [lindex $best 0] [take_spare {*}$best]
    set gates [lreplace $gates $best_index $best_index]
  }
  return $taken
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# CHANNELS
# Per channel, the pin registers of the mask, the dirty register and the
# second dirty register, and the gates that read them. Each expected cell is
# checked, so a netlist that differs from release 1.3's stops the script.
foreach channel {0 1} {
  set dirty_reg($channel) [find_inst "u_rsp.dirty_q\[$channel\]\$_DFF_P_"]
  set dirty_qn($channel) [[$dirty_reg($channel) findITerm QN] getNet]
  set second_reg($channel) [find_inst "u_rsp.second_dirty_q\[$channel\]\$_DFF_P_"]
  set second_d($channel) [[$second_reg($channel) findITerm D] getNet]
  set dirty_inverter($channel) [load_of $dirty_qn($channel) "INVx*"]
  for {set bit 0} {$bit < 16} {incr bit} {
    set register [find_inst "u_rsp.clusters_q\[[expr {16 * $channel + $bit}]\]\$_DFF_P_"]
    set mask_net($channel,$bit) [[$register findITerm D] getNet]
    set mask_place($channel,$bit) [centre $register]
  }
}

# Channel 0's second dirty term: AOI211 with the single-cluster term on A1 and
# the inverted dirty flag, through an OR2, on B.
set logging(0) [driver_of $second_d(0)]
expect_master $logging(0) "AOI211x*"
set single_term [[$logging(0) findITerm A1] getNet]
set dirty_or [driver_of [[$logging(0) findITerm B] getNet]]
expect_master $dirty_or "OR2x*"
set dirty_or_pin {}
foreach pin_name {A B} {
  set source [driver_of [[$dirty_or findITerm $pin_name] getNet]]
  if {[string match "INVx*" [[$source getMaster] getName]] && \
      [[[$source findITerm A] getNet] getName] eq [[output_net [$dirty_inverter(0) getInst]] getName]} {
    set dirty_or_pin [$dirty_or findITerm $pin_name]
  }
}
if {$dirty_or_pin eq {}} { error "the OR2 of channel 0's second dirty term reads no inverted dirty flag" }

# Channel 1's second dirty term: AND4 with the buffered dirty flag on A and the
# term for several clusters, an earlier or a same-cycle dirty acknowledgement on D.
set logging(1) [driver_of $second_d(1)]
expect_master $logging(1) "AND4x*"
set several_term [[$logging(1) findITerm D] getNet]
set dirty_buffer [driver_of [[$logging(1) findITerm A] getNet]]
expect_master $dirty_buffer "BUFx*"
if {[[[$dirty_buffer findITerm A] getNet] getName] ne [[output_net [$dirty_inverter(1) getInst]] getName]} {
  error "channel 1's second dirty term does not read the dirty register's buffer"
}

# SECOND CYCLE
# Mapped first, nearest the nets that they cut.
set empty_net(0) {}
set empty_net(1) {}
foreach channel {0 1} {
  set gate_net($channel) [logic_net "eco_rsp${channel}_dirty_gated_n"]
  set inverter_place [centre [$dirty_inverter($channel) getInst]]
  set gate($channel) [map_gate "rsp${channel}_dirty_gate" oa22 \
    [list [centre $dirty_reg($channel)] $inverter_place] \
    [list A1 $dirty_qn($channel) B1 $dirty_qn($channel)]]
}

set dirty_true [logic_net "eco_rsp1_dirty"]
set dirty_copy [map_gate "rsp1_dirty_copy" inv [list [centre $dirty_reg(1)] [centre $logging(1)]] \
  [list A $dirty_qn(1) Y $dirty_true]]

set single_inverted [logic_net "eco_rsp0_single_n"]
set single_named [logic_net "eco_rsp0_single_named"]
set log_gate(0) [map_gate "rsp0_single_named" nor2 [list [centre $logging(0)]] \
  [list A $single_inverted Y $single_named]]
set log_inverter(0) [map_gate "rsp0_single_inverted" inv [list [centre [driver_of $single_term]] [centre $log_gate(0)]] \
  [list A $single_term Y $single_inverted]]

set several_inverted [logic_net "eco_rsp1_error_n"]
set several_or [logic_net "eco_rsp1_error"]
set log_inverter(1) [map_gate "rsp1_error" inv [list [centre $logging(1)]] \
  [list A $several_inverted Y $several_or]]
set log_gate(1) [map_gate "rsp1_error_n" nor2 [list [centre [driver_of $several_term]] [centre $log_inverter(1)]] \
  [list A $several_term Y $several_inverted]]

# ZERO DETECT
# The flip-flops first, each nearest its channel's pin registers, then the
# levels from the pins towards them, both channels together.
set gates {}
foreach channel {0 1} {
  set places {}
  for {set bit 0} {$bit < 16} {incr bit} { lappend places $mask_place($channel,$bit) }
  set named_net($channel) [logic_net "eco_rsp${channel}_mask_named"]
  set flop($channel) [map_gate "rsp${channel}_mask_named_q" dff $places [list D $named_net($channel)]]
  set empty_net($channel) [[$flop($channel) findITerm QN] getNet]
  mark $empty_net($channel)
  for {set pair 0} {$pair < 8} {incr pair} {
    set low [expr {2 * $pair}]
    set high [expr {2 * $pair + 1}]
    lappend gates [list "rsp${channel}_none_of_two_$pair" nor2 [list $mask_place($channel,$low) $mask_place($channel,$high)] \
      [list A $mask_net($channel,$low) B $mask_net($channel,$high) Y [logic_net "eco_rsp${channel}_none_of_two_$pair"]]]
  }
}
set level [map_level $gates]
set previous none_of_two
foreach {stage kind size} {any_of_four nand2 4 none_of_eight nor2 2} {
  set gates {}
  foreach channel {0 1} {
    for {set index 0} {$index < $size} {incr index} {
      set a [dict get $level "rsp${channel}_${previous}_[expr {2 * $index}]"]
      set b [dict get $level "rsp${channel}_${previous}_[expr {2 * $index + 1}]"]
      lappend gates [list "rsp${channel}_${stage}_$index" $kind [list [centre $a] [centre $b]] \
        [list A [output_net $a] B [output_net $b] Y [logic_net "eco_rsp${channel}_${stage}_$index"]]]
    }
  }
  set level [map_level $gates]
  set previous $stage
}
set gates {}
foreach channel {0 1} {
  set a [dict get $level "rsp${channel}_none_of_eight_0"]
  set b [dict get $level "rsp${channel}_none_of_eight_1"]
  lappend gates [list "rsp${channel}_mask_named" nand2 [list [centre $a] [centre $b] [centre $flop($channel)]] \
    [list A [output_net $a] B [output_net $b] Y $named_net($channel)]]
}
map_level $gates

# SECOND CYCLE, WITH THE EMPTY FLAGS
foreach channel {0 1} {
  move_pin [$gate($channel) findITerm A2] $empty_net($channel)
  move_pin [$gate($channel) findITerm B2] $empty_net($channel)
  move_pin [$gate($channel) findITerm Y] $gate_net($channel)
  move_pin $dirty_inverter($channel) $gate_net($channel)
}
move_pin [$log_gate(0) findITerm B] $empty_net(0)
move_pin [$logging(0) findITerm A1] $single_named
move_pin $dirty_or_pin $dirty_qn(0)
move_pin [$log_gate(1) findITerm B] $empty_net(1)
move_pin [$logging(1) findITerm D] $several_or
move_pin [$logging(1) findITerm A] $dirty_true

# TIE NETS
# dont_touch went off each used cluster's tie net while its pins moved.
foreach name [dict keys $touched_ties] {
  [$block findNet $name] setDoNotTouch 1
  puts "ECO TIE $name: dont_touch set again"
}

# RECORDS
set table [open $out/mapping.tsv w]
puts $table "instance\tkind\tcluster\tcell\tgate\tpins"
foreach row [lsort -index 0 $mapping] {
  lassign $row name kind cluster gate_name
  set inst [find_inst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $table "$name\t$kind\t$cluster\t[[$inst getMaster] getName]\t$gate_name\t[join $pins { }]"
}
close $table

# The fix's registers by the names that the RTL gives them, for the
# equivalence check, which pairs registers by name
set registers [open $out/registers.txt w]
foreach channel {0 1} {
  puts $registers "[$flop($channel) getName] u_rsp.mask_named_q\[$channel\]\$_DFF_P_"
}
close $registers

foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set nets [open $out/changed_nets.txt w]
puts $nets [join [lsort [dict keys $changed_nets]] "\n"]
close $nets
puts "ECO MAP [llength $mapping] spares used, [dict size $changed_nets] nets with changed pins"

write_db $out/mapped.odb
write_def $out/mapped.def
