# Worst setup and hold slack through each net whose pins the fix changed: on
# the mapped database with placement estimates, which price each new wire by
# the distance between its pins, or on the routed fix with a SPEF.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT)
set ::clock_tree_built 1
source $platform/setRC.tcl

# The port budgets count from the registers' mean clock arrival, so the
# constraints follow the wires.
if {$::env(PARASITICS) eq "placement"} {
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}

set file [open $::env(NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file

set out [open $::env(OUT) w]
puts $out "net\tsetup_ps\tsetup_end\thold_ps\thold_end"
foreach name $nets {
  set row [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay]
    if {[llength $paths] == 0} {
      lappend row - -
    } else {
      set path [lindex $paths 0]
      lappend row [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out [join $row "\t"]
}
close $out
puts "NEW PATHS $corner [llength $nets] nets"
