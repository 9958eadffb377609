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
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count $::env(PATHS)

# Hold buffers on a path, and where its end pin sits
proc hold_buffers {path} {
  set buffers 0
  foreach pin [get_property $path points] {
    set cell_name [get_full_name [get_cells -of_objects [get_property $pin pin]]]
    if {[regexp {^hold[0-9]+$} $cell_name]} { incr buffers }
  }
  return $buffers
}

proc pin_location {pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} { return [list -1 -1] }
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [$iterm getAvgXY] found x y
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# WORST HOLD PATHS
# One path for each end pin, the worst first.
set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts [format "%s hold: %d worst end pins" $corner [llength $paths]]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lassign [pin_location $end] x y
  puts [format "%s hold %7.1f ps  %-44s -> %-44s at (%6.1f, %6.1f) um, %d hold buffers" \
    $corner [get_property $path slack] $start $end $x $y [hold_buffers $path]]
}

# HOLD BUFFERS BY WHAT THEY FEED
# Each buffer that repair inserted for hold is counted against the kind of pin
# its chain ends at.
set kinds {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set kind other
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        set next [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        set kind macro_[[$iterm getMTerm] getName]
        regsub {\[[0-9]+\]$} $kind {} kind
      } elseif {[regexp {^(SDFH|DFF)} [[$load getMaster] getName]]} {
        if {$kind eq "other"} { set kind register_[[$iterm getMTerm] getName] }
      }
    }
    if {$kind ne "other"} break
    set net $next
  }
  dict incr kinds $kind
}
dict for {kind number} $kinds {
  puts [format "%s buffers: %-24s %5d" $corner $kind $number]
}

# MACRO PATHS BY BANK
# Worst setup and hold into the macros' inputs and out of their read data.
for {set bank 0} {$bank < 4} {incr bank} {
  set macros [get_cells u_bank${bank}*u_sram_*]
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  foreach {what delay selection} [list into_setup max "-to \$inputs" into_hold min "-to \$inputs" \
                                      out_setup max "-from \$macros" out_hold min "-from \$macros"] {
    set found [eval find_timing_paths -path_delay $delay $selection -group_path_count 1]
    if {[llength $found] == 0} {
      puts [format "%s bank %d %-10s no path" $corner $bank $what]
      continue
    }
    set path [lindex $found 0]
    puts [format "%s bank %d %-10s %7.1f ps  %s -> %s" $corner $bank $what [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
