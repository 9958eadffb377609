# A buffer of no known origin goes in front of the SI pin of the first shift
# link that a hold cell drives alone. The flip-flop and the net are released
# from dont-touch first, as the database keeps the scan links fixed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SI"} continue
  [[lindex $loads 0] getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  set stray [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] extra_delay]
  set wire [odb::dbNet_create $block extra_delay_out]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $wire
  [$stray findITerm A] connect $net
  [$stray findITerm Y] connect $wire
  puts "patch: extra_delay after [$inst getName] in front of [[[lindex $loads 0] getInst] getName]/SI"
  break
}
