source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(MODE_SDC_DIR)/func.sdc
source [file dirname [info script]]/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set markers_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Extracts the routed wires and reports the worst slacks
proc extracted_slacks {stage spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps" $stage $setup $hold]
  return [list $setup $hold]
}

# BEFORE
# The flow's last repair judged wires estimated from the global routes; the
# routed wires, extracted, can leave ends short of the margins. The hold margin
# is sign-off's difference from this extraction and what flat timing in the
# chip takes, as the specification derives them.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(ROUTED_HOLD_MARGIN)
lassign [extracted_slacks routed $spef] setup hold
source [file dirname [info script]]/macro_clock_trim.tcl
if {$::macro_cells_changed > 0} {
  lassign [extracted_slacks trimmed $spef] setup hold
}
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "ECO: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# REPAIR
# Setup and hold on the extracted wires, then the changed nets routed again.
# Nets whose pins moved lose their wires at the end of the incremental global
# route and are wired again by the detailed router.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
source $::env(HOLD_REPAIR_TCL)
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $markers_report -verbose 0

# AFTER
# The router must leave no marker, and the extracted slacks are reported again.
set markers 0
if {[file exists $markers_report]} {
  set file [open $markers_report]
  set markers [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
}
puts "ECO: $markers router markers"
if {$markers > 0} {
  error "the ECO's detailed route left $markers markers"
}
extracted_slacks repaired $spef

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
