# HOLD REPAIR
# The router pads every end that lies within the margin, and also ends that
# meet it narrowly, unless told to pad only the ends that miss it. Cells stay
# where they are, so setup paths keep their wires.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
