# Deliberate fault: the home agent's data outputs lose their budget.
set_output_delay -clock clk -max 500 [get_ports home_valid]
unset_output_delay -clock clk [get_ports {home_data[*]}]
