# The first spare buffer goes in front of the D pin of the first flip-flop that
# an inverter drives from another flip-flop, so its one path runs from register
# to register. The spare, its tie-low net, the flip-flop and the net are
# released from dont-touch first.
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_r[0-9]+c[0-9]+_buf_[0-9]+$} [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} { error "no spare buffer in the database" }

proc driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set load ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set inverter [driver [[$inst findITerm D] getNet]]
  if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} continue
  set source [driver [[$inverter findITerm A] getNet]]
  if {$source ne "" && [string match SDFH* [[$source getMaster] getName]]} {
    set load [$inst findITerm D]
    break
  }
}
if {$load eq ""} { error "no flip-flop driven through an inverter from another" }

set net [$load getNet]
foreach object [list $spare [[$spare findITerm A] getNet] [$load getInst] $net] { $object setDoNotTouch 0 }
set wire [odb::dbNet_create $block spare_fix_out]
[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
$load disconnect
$load connect $wire
[$spare findITerm Y] connect $wire
puts "patch: [$spare getName] in front of [[$load getInst] getName]/D"
