# =============================================================================
# check_placed.tcl
# Stop on illegal placement, loose supplies or open timing
# =============================================================================

check_placement -verbose

# Port and repair buffers come without supply connections. The rules of the
# grid are applied again first, so only a cell they cannot reach is left.
global_connect

source [file join [file dirname [info script]] check_pdn.tcl]
source [file join [file dirname [info script]] check_timing_setup.tcl]
