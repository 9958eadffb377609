# Worst setup and hold slack of every timing end, on a SPEF of sign-off's
# extraction, for the comparison of the fix's database with release 1.3's.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_spef $::env(SPEF)

# The port budgets count from the register whose clock arrives nearest the
# mean, which the wires move, so the constraints come after the parasitics.
# A change of a hundredth of a picosecond in the mean can pick another
# register, whose early and late arrivals differ from the first one's by a few
# picoseconds, and move every port by that much. REFERENCE_PINS (clock pin
# ...) holds the registers of another run, so that two layouts are compared
# against the same ones.
set sdc $::env(MODE_SDC)
if {[info exists ::env(REFERENCE_PINS)] && $::env(REFERENCE_PINS) ne ""} {
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach {clock pin} $::env(REFERENCE_PINS) {
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  set sdc $::env(OUT).sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
}
read_sdc $sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation
foreach {clock budget} {clk core axi_clk axi} {
  puts "REFERENCE $clock [get_full_name [lindex [set ::$budget] 3]]"
}

set out [open $::env(OUT) w]
puts $out "end\tcheck\tslack_ps"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%s\t%.2f" $end $check [get_property $path slack]]
  }
  puts "ENDPOINTS $corner $check [llength $paths]"
}
close $out
