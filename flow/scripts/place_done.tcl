# SETUP REPAIR AT SS
# Hold waits for the clock tree; placement repairs setup alone.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Cells that repair added need their supply pins joined.
global_connect
write_def $::env(RESULTS_DIR)/3_place.def
