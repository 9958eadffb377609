# Static drop of one supply net by layer, for the run records. The net is fed
# at the bump points alone, with the sign-off's instance powers and the kit's
# sheet and cut resistances, and the worst drop on each layer is written for
# the area of each macro.
if {[string match *.def $::env(LAYOUT)]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(NET)]
set volts 0.7

# RESISTANCES
# Ohms per square of each metal and per cut of each via
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# INSTANCE POWER
set table [open $::env(POWER_TSV)]
gets $table
set powers {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set powers $name $total
}
close $table
# Each macro draws the specification's 3.5 mW on top of its Liberty power.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} continue
  set watts [dict get $powers $name]
  if {[[$inst getMaster] isBlock]} { set watts [expr {$watts + 3.5e-3}] }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# FEED POINTS
# The net's own pins (its whole M9 straps) become plain straps, and a 2 um
# square on M9 at each bump point becomes the one pin.
set straps [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
set bpin [odb::dbBPin_create $bterm]
set points [open $::env(POINTS)]
set feeds 0
while {[gets $points line] >= 0} {
  lassign $line x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin [$tech findLayer M9] [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]
  incr feeds
}
close $points
$bpin setPlacementStatus FIRM
puts "$::env(NET): $feeds feed points"

# Drop at each macro, in mV, from one analysis
proc macro_drops {tag} {
  set file $::env(OUT)/$::env(NET).$tag.voltage.csv
  psm::clear_solvers
  analyze_power_grid -net $::env(NET) -voltage_file $file
  set drops {}
  set table [open $file]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {[string match u_bank*u_macro $name]} {
      if {[[[ord::get_db_block] findNet $::env(NET)] getSigType] eq "GROUND"} {
        dict set drops $name [expr {1000.0 * $voltage}]
      } else {
        dict set drops $name [expr {1000.0 * ($::volts - $voltage)}]
      }
    }
  }
  close $table
  return $drops
}

# SHARE OF EACH LAYER
# The analysis runs again with one metal layer at a thousandth of its sheet
# resistance; what the drop at a macro loses is that layer's share of it.
set base [macro_drops base]
set shares {}
foreach layer {M4 M5 M6 M7 M8 M9} {
  set tech_layer [$tech findLayer $layer]
  set ohms [$tech_layer getResistance]
  $tech_layer setResistance [expr {$ohms / 1000.0}]
  set ideal [macro_drops ideal_$layer]
  $tech_layer setResistance $ohms
  dict for {name drop} $base {
    dict set shares $name $layer [expr {$drop - [dict get $ideal $name]}]
  }
}
puts [format "%-28s %8s %6s %6s %6s %6s %6s %6s %6s" macro drop_mV M4 M5 M6 M7 M8 M9 rest]
foreach name [lsort [dict keys $base]] {
  set drop [dict get $base $name]
  set rest $drop
  set row [format "%s %-28s %8.2f" $::env(NET) $name $drop]
  foreach layer {M4 M5 M6 M7 M8 M9} {
    set share [dict get $shares $name $layer]
    set rest [expr {$rest - $share}]
    append row [format " %6.2f" $share]
  }
  puts [format "%s %6.2f" $row $rest]
}
