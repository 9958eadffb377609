# Every buffer of the clk tree becomes the platform's smallest buffer.
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ![string match *axi_clk [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster $weak
  }
}
