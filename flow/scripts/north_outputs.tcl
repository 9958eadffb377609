# NORTH-EDGE OUTPUTS
# The ord_* outputs have 400 ps from the clock pin for insertion, launch, port
# buffer and wire. Each output's flip-flop, inverter and port buffer become
# SLVT, and after stitching they are kept from resizing. They and the cells
# that they drive (the flip-flop's hold mux) go under the pin, into the region
# at the top of the gap, where detailed placement legalizes them.
set block [ord::get_db_block]
set db [ord::get_db]
set strip [$block findRegion ord_pins]
set strip_y [[lindex [$strip getBoundaries] 0] yMin]
set swapped 0
set moved 0
set north_path {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match ord_* [$bterm getName]]} continue
  set pin_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]

  # Back from the port to the flip-flop
  set path {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    lappend path $driver
    if {[string match SDFH* [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }

  # SLVT, and the loads of the path
  set group $path
  foreach inst $path {
    set master_name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_SL fast_name
    if {$fast_name ne $master_name} {
      $inst swapMaster [$db findMaster $fast_name]
      incr swapped
    }
    lappend north_path $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {$load_inst ni $group && ![string match SDFH* [[$load_inst getMaster] getName]]} {
          lappend group $load_inst
        }
      }
    }
  }

  # Under the pin
  foreach inst $group {
    if {[$inst isFixed]} continue
    set region [$inst getRegion]
    if {$region ne "NULL" && $region ne $strip} { $region removeInst $inst }
    if {[$inst getRegion] eq "NULL"} { $strip addInst $inst }
    $inst setLocation $pin_x $strip_y
    incr moved
  }
}
puts "North outputs: $swapped cells made SLVT, $moved cells moved under their pins"
