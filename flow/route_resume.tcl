# =============================================================================
# route_resume.tcl
# Detailed routing continued from the part of the route that route-part kept
# =============================================================================

# The part is loaded in place of the global route; the flow's detailed
# routing step then finds a design already loaded, keeps it, and routes it
# with its own arguments to DETAILED_ROUTE_END_ITERATION, writing
# 5_2_route.odb as a route in one call does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design part_5_2_route.odb 5_1_grt.sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
