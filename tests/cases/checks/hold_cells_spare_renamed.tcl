# The first spare delay cell loses the spare prefix of its name, as a delay
# cell put in by hand under another name would look.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_(r[0-9]+c[0-9]+_delay_[0-9]+)$} [$inst getName] -> name]} continue
  puts "patch: [$inst getName] renamed $name"
  $inst rename $name
  set renamed 1
  break
}
if {!$renamed} { error "no spare delay cell in the database" }
