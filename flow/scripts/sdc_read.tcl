# Reads a written SDC against the hand-off netlist alone, for the hand-off
# record: its clocks, and what the timer's setup check finds unconstrained.
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(NETLIST)
link_design sf_slice
read_sdc $::env(SDC)

foreach clock [all_clocks] {
  puts [format "SDC clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
check_setup -verbose
puts "SDC READ"
