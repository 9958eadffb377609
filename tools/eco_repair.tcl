# ECO REPAIR
# The router pads every end within the hold margin unless told to pad only
# the ends that miss it; the ECO keeps the 1.0 ends as they are and moves no
# cell.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
