# =============================================================================
# func.sdc
# Functional mode, 1 GHz core and 200 MHz register port
# =============================================================================

set clk_period     1000
set cfg_clk_period 5000
source constraints/clocks.sdc

# Scan is idle in functional mode, so the test controls are held low.
set_case_analysis 0 [must_ports scan_en]

# Same reason, scan_mode also selects the synchronized resets.
set_case_analysis 0 [must_ports scan_mode]

set link_delay        350
set manager_delay     450
set subordinate_delay 500
set mailbox_delay     650
set reset_delay       0
set scan_delay        [expr {0.3 * $clk_period}]
set scan_in_early     0
set register_delay    2500
source constraints/ports_clk.sdc
source constraints/ports_cfg_clk.sdc
source constraints/crossings.sdc
