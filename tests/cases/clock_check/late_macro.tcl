# Bank 3's low macro gets its clock through four more buffers than its bank.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank3*u_sram_lo* [$inst getName]]} { set macro $inst }
}
set clock_pin [$macro findITerm clk]
set driver_net [$clock_pin getNet]
$driver_net setDoNotTouch 0
$clock_pin disconnect
lassign [$clock_pin getAvgXY] found x y
for {set stage 0} {$stage < 4} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master late_macro_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block late_macro_${stage}_clk]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
}
$clock_pin connect $driver_net
