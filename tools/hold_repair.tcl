# HOLD REPAIR
# The router pads every end that lies within the margin, and also ends that
# meet it narrowly, unless told to pad only the ends that miss it. Cells stay
# where they are, so setup paths keep their wires. The kit's LVT delay cells,
# barred elsewhere, give the most hold delay per area and serve here alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
set_dont_use $hold_cells
