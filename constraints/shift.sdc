# =============================================================================
# shift.sdc
# Scan shift mode, both clocks at 100 MHz
# =============================================================================

set clk_period     10000
set cfg_clk_period 10000
source constraints/clocks.sdc

# Shift runs with scan_mode asserted, so the reset synchronizers are bypassed.
# scan_en stays free, and both shift and capture paths are timed.
set_case_analysis 1 [must_ports scan_mode]

set link_delay        [expr {0.3 * $clk_period}]
set manager_delay     [expr {0.3 * $clk_period}]
set subordinate_delay [expr {0.3 * $clk_period}]
set mailbox_delay     [expr {0.3 * $clk_period}]
set reset_delay       [expr {0.3 * $clk_period}]
set scan_delay        [expr {0.3 * $clk_period}]
set register_delay    [expr {0.3 * $cfg_clk_period}]
source constraints/ports_clk.sdc
source constraints/ports_cfg_clk.sdc
source constraints/crossings.sdc
