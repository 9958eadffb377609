# Deliberate fault: 1,500 um2 of extra cells in the synthesized netlist, about
# five points of the frozen core, past its limit. The floorplan's outline step
# must stop on it.
read_db $::env(SYNTHESIZED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set added [expr {int(ceil(1500.0 / $cell_area))}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create $block $master oversize_$index
}
puts [format "added %d cells, %.1f um2" $added [expr {$added * $cell_area}]]

# The outline settings as the flow exports them
set settings ""
foreach file $::env(CONFIG) {
  set config [open $file]
  append settings [read $config] "\n"
  close $config
}
foreach variable {DIE_AREA CORE_AREA CORE_UTILIZATION_LIMIT} {
  if {![regexp -line "^export $variable *= *(.+?)\\s*$" $settings -> value]} {
    error "the flow sets no $variable"
  }
  set ::env($variable) $value
}
source [file dirname [info script]]/../../../flow/scripts/outline.tcl
