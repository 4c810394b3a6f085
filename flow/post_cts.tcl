# =============================================================================
# post_cts.tcl
# Timing repair once the clock tree is built
# =============================================================================

# Port delays count from the mean clock arrival, which exists only after the
# tree. The SDC is read again with clock_tree_built set, so at_mean_arrival
# adds its reference pins, and only then is timing repaired. SDC_FILE is no
# longer set in this stage, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
