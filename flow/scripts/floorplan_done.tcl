# SUPPLY CHECK
# Every supply pin must be on its net and both grids must hang together.
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_def $::env(RESULTS_DIR)/2_floorplan.def
