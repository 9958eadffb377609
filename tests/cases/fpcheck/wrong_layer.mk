# Deliberate fault: signals allowed up to M8, which carries only the supply mesh.
export SCAN_EXCLUDE = u_core_reset.first_q* u_axi_reset.first_q*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
