# Deliberate fault: the cells of the spare cluster spare_r2c4 deleted. Each
# chain is first joined around the cluster's flip-flops, so that only the
# spare check sees the fault.
set block [ord::get_db_block]
set deleted 0
foreach inst [$block getInsts] {
  if {![string match spare_r2c4_* [$inst getName]]} continue
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL"} {
    set previous [$scan_in getNet]
    set next [[$inst findITerm QN] getNet]
    foreach net [list $previous $next] { $net setDoNotTouch 0 }
    foreach iterm [$next getITerms] {
      if {[$iterm getInst] eq $inst} continue
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $previous
    }
    foreach bterm [$next getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr deleted
}
puts "patch: $deleted cells of spare_r2c4 deleted"
