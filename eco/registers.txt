# Registers whose next state the patch changes, and the registers it adds,
# by their names in the synthesized netlist.
u_csr.proto_err_q[*]     changed  # counts second dirty acknowledgements
u_csr.proto_valid_q      changed  # logs them
u_csr.proto_kind_q[*]    changed
u_csr.proto_entry_q[*]   changed
u_csr.proto_port_q[*]    changed  # cleared by the new log entry
u_rsp.second_dirty_q[*]  new      # second dirty acknowledgement of each channel
