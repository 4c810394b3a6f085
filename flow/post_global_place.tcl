# =============================================================================
# post_global_place.tcl
# Scan chain stitching by location, then the constraint check
# =============================================================================

source $::env(PROJECT_DIR)/flow/scan/stitch.tcl
source $::env(PROJECT_DIR)/flow/check_timing_setup.tcl
