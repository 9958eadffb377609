# The net behind the first hold cell that drives SI pins alone is removed, so
# the paths through that cell end nowhere. The net and the cells on it are
# released from dont-touch first, as the database keeps the scan links fixed.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    [$iterm getMTerm] getName
  }]
  if {[llength $pins] > 0 && [lsort -unique $pins] eq "SI" && [llength [$net getBTerms]] == 0} {
    puts "patch: net [$net getName] behind [$inst getName] removed"
    foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    break
  }
}
