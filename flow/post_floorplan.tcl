# =============================================================================
# post_floorplan.tcl
# Scan flop swap, then the constraint check
# =============================================================================

source $::env(PROJECT_DIR)/flow/scan/swap.tcl
source $::env(PROJECT_DIR)/flow/check_timing_setup.tcl
