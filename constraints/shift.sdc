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

# With the synchronizers bypassed, a falling reset pin would reset registers
# in the middle of a pattern. The tester holds both pins high through shift
# and capture (integration notes, scan section), so they are constants here.
set_case_analysis 1 [must_ports rst_n cfg_rst_n]

set link_delay        [expr {0.3 * $clk_period}]
set manager_delay     [expr {0.3 * $clk_period}]
set subordinate_delay [expr {0.3 * $clk_period}]
set mailbox_delay     [expr {0.3 * $clk_period}]
set reset_delay       [expr {0.3 * $clk_period}]
set scan_delay        [expr {0.3 * $clk_period}]
set scan_in_early     0
set register_delay    [expr {0.3 * $cfg_clk_period}]
source constraints/ports_clk.sdc
source constraints/ports_cfg_clk.sdc

# -----------------------------------------------------------------------------
# clk and cfg_clk
# -----------------------------------------------------------------------------

# Both clocks come from the tester's one source in shift, so they are timed
# as synchronous and the chain links through the lockup latches get their
# hold checks. A capture cycle pulses one of the two clocks only (datasheet,
# scan section), so a functional path from one clock to the other has no
# capture edge to hold against. Its hold is cut at the D pins, and the scan
# links, which end on SI, keep theirs.
set_false_path -hold -from [must_clocks cfg_clk] -to [must_register_d_pins clk]
set_false_path -hold -from [must_clocks clk] -to [must_register_d_pins cfg_clk]
