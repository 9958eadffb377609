# Deliberate fault: signals allowed up to M8, which carries only the supply mesh.
export SCAN_EXCLUDE = u_core_reset.first_q* u_axi_reset.first_q*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export DIE_AREA = 0 0 220.266 137.666
export CORE_AREA = 2.16 2.16 218.106 136.08
export CORE_UTILIZATION_LIMIT = 0.55
