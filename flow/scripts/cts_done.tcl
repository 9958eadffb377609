# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(MODE_SDC_DIR)/func.sdc
source [file dirname [info script]]/flow_sdc.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
