# PLACED TIMING AT SS
# The placed layout with the committed functional constraints, ideal clocks,
# placement parasitics and the constraints' 5% derates.
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "\nWORST SETUP SLACK BY CLOCK"
report_checks -path_delay max -group_path_count 1 -format end
report_tns

puts "\nORDERED NETWORK OUTPUTS"
puts "Budget from the clock pin: 1250 - 815 - 35 = 400 ps, 381 ps after the late derate."
puts "The clock is ideal here, so the slack is what the tree's insertion may take."
report_checks -path_delay max -to [get_ports {ord_valid ord_data[*]}] -format full -digits 1
report_checks -path_delay max -to [get_ports {ord_valid ord_data[*]}] -group_path_count 5 -format end

puts "\nSTAGE S INTO THE W REGISTERS"
report_checks -path_delay max -to [get_cells u_serialize.w_*] -format full -digits 1
report_checks -path_delay max -to [get_cells u_serialize.w_*] -group_path_count 5 -format end

puts "\nCELLS"
set block [ord::get_db_block]
set counts [dict create all 0 slvt 0 taps 0 flops 0 scan 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} { dict incr counts taps; continue }
  dict incr counts all
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
  if {[string match SDFH* $master]} { dict incr counts scan }
}
puts "cells [dict get $counts all] (taps [dict get $counts taps] apart), SLVT [dict get $counts slvt] ([format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]%), scan flip-flops [dict get $counts scan]"
report_design_area
