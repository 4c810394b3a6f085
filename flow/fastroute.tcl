# =============================================================================
# fastroute.tcl
# Global routing layers and their capacity
# =============================================================================

# M2 and M3 carry the pin access of the dense rows. After the first pass of
# run 013's detailed route, 56% of the markers were on M2, while global route
# had used 47% of M2 and only 13% of M5 and 2% of M7. More of M2 and M3 is
# held back, so that the longer nets move up.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.25

set_routing_layers -clock  M4-M7
set_routing_layers -signal M2-M7
