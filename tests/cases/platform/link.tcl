# Links a netlist against every LEF of the platform copy.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/*.lef]] {
  if {[file tail $lef] ne "asap7_tech_1x_201209.lef"} { read_lef $lef }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "linked $::env(TOP)"
