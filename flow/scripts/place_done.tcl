# SETUP REPAIR AT SS
# Hold waits for the clock tree; placement repairs setup alone. The detailed
# placement step sets no cells apart, so the barred ones are named again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Cells that repair added need their supply pins joined.
global_connect
write_def $::env(RESULTS_DIR)/3_place.def
