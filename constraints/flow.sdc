# =============================================================================
# flow.sdc
# Implementation constraints, functional with scan left free
# =============================================================================

# The flow times one mode. Leaving scan_en and scan_mode free adds the shift
# and reset-bypass paths to the functional ones, so hold repair covers both.

set clk_period     1000
set cfg_clk_period 5000
source constraints/clocks.sdc

set link_delay        350
set manager_delay     450
set subordinate_delay 500
set mailbox_delay     650
set reset_delay       0
set scan_delay        [expr {0.3 * $clk_period}]
set register_delay    2500
source constraints/ports_clk.sdc
source constraints/ports_cfg_clk.sdc
source constraints/crossings.sdc
