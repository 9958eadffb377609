# LAYER ADJUSTMENTS
# The platform holds back a quarter of every layer for detailed routing. We
# hold back a fifth, and 15% on M2 to M4 and on M6. With a quarter, the last
# tracks of overflow sat where the read data of the macros leave their
# channels and where wires enter the central gap from below; the last one, on
# M3 and M4 under the gap, went with 15% there.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M6 0.15

# HOLD AT GLOBAL ROUTE
# Repair after the global route mends hold misses only: with any margin, or at
# none, it went on padding ends that already met hold, over 1,000 buffers on
# wires that are still estimates, and their routes overflowed. A margin just
# under zero ends that padding; the ECO on the extracted wires keeps the margin.
set ::env(HOLD_SLACK_MARGIN) -1
