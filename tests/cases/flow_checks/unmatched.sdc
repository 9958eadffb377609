# Deliberate fault: a budget on a port that the slice does not have.
set_input_delay -clock clk -max 560 [get_ports req4_valid]
