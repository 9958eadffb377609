# Port timing of the routed block, or of its Liberty view in a wrapper, at one
# corner, for the hand-off record. Both sessions take every port against the
# clock pin with no outside delay and no uncertainty, and with the functional
# mode's derates, as the chip times the view: its own derate reaches the view's
# clock-to-output arcs, while the view's setup and hold checks already hold the
# block's derate on the paths inside it.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

if {$::env(VIEW) eq "block"} {
  read_db $::env(LAYOUT)
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design sf_slice_wrapper
}

# CONSTRAINTS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name axi_clk -period 2500 [get_ports axi_clk]
# The view states the block's clock insertion as clock-tree paths, which count
# only on a propagated clock, as the block's own tree does.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 5 [all_outputs]
read_sdc $::env(DERATES)

set groups {
  ord_credit clk {ord_credit}
  req clk {req*_valid req*_data[*]}
  rsp clk {rsp*_valid rsp*_data[*]}
  home_ready clk {home_ready}
}
set output_groups {
  ord clk {ord_valid ord_data[*]}
  req_ready clk {req*_ready}
  rsp_ready clk {rsp*_ready}
  home clk {home_valid home_data[*]}
}
foreach {group clock patterns} $groups {
  set_input_delay 0 -clock $clock [get_ports $patterns]
}
foreach {group clock patterns} $output_groups {
  set_output_delay 0 -clock $clock [get_ports $patterns]
}

# Worst figure of a group of ports
proc worst_slack {delay ports} {
  set paths [find_timing_paths -path_delay $delay -from $ports -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  get_property [lindex $paths 0] slack
}

proc worst_arrival {delay ports} {
  set paths [find_timing_paths -path_delay $delay -to $ports -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  get_property [lindex $paths 0] arrival
}

# INPUTS
# setup = period - setup slack, hold = - hold slack
foreach {group clock patterns} $groups {
  set ports [get_ports $patterns]
  set setup [worst_slack max $ports]
  set hold [worst_slack min $ports]
  if {$setup eq "" || $hold eq ""} {
    puts "PORTS $corner $::env(VIEW) $group input no path"
    continue
  }
  puts [format "PORTS %s %s %s setup %.1f hold %.1f" $corner $::env(VIEW) $group [expr {1250.0 - $setup}] [expr {-$hold}]]
}

# OUTPUTS
foreach {group clock patterns} $output_groups {
  set ports [get_ports $patterns]
  set late [worst_arrival max $ports]
  set early [worst_arrival min $ports]
  if {$late eq "" || $early eq ""} {
    puts "PORTS $corner $::env(VIEW) $group output no path"
    continue
  }
  puts [format "PORTS %s %s %s clock_to_output_max %.1f clock_to_output_min %.1f" $corner $::env(VIEW) $group $late $early]
}
