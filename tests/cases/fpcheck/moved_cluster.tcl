# Deliberate fault: the spare cluster spare_r1c5 moved 10 um east.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_r1c5_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
  incr moved
}
puts "patch: $moved cells of spare_r1c5 moved 10 um east"
