# LAYER ADJUSTMENTS
# The platform holds back a quarter of every layer for detailed routing. We
# hold back a fifth, 15% on M2 and M3 and 10% on M4 and M6. More left single
# gcell edges one track over, with free tracks beside them, where the macros'
# read data leave their channels and where wires enter the central gap from
# below, on M3 and M4 first and on the horizontal M4 and M6 at the mouths.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# HOLD AT GLOBAL ROUTE
# Repair after the global route mends hold misses only: with any margin, or at
# none, it went on padding ends that already met hold, over 1,000 buffers on
# wires that are still estimates, and their routes overflowed. A margin just
# under zero ends that padding; the ECO on the extracted wires keeps the margin.
set ::env(HOLD_SLACK_MARGIN) -1
