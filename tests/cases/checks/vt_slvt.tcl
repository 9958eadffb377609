# LVT logic cells become their SLVT twins until SLVT holds one cell over a
# quarter of the count that the check makes.
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {WELLTAP|SPACER|ENDCAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {[llength $cells] / 4 + 1}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr slvt }
}
puts "patch: $slvt SLVT cells of [llength $cells]"
