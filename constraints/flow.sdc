# =============================================================================
# flow.sdc
# Implementation constraints, functional with scan left free
# =============================================================================

# The flow times one mode. Leaving scan_en free adds the shift paths to the
# functional ones, so hold repair covers both.

set clk_period     1000
set cfg_clk_period 5000
source constraints/clocks.sdc

# scan_mode is static in every mode, so its path through the reset bypass
# into every register's reset is never timed at speed.
set_case_analysis 0 [must_ports scan_mode]

set link_delay        350
set manager_delay     450
set subordinate_delay 500
set mailbox_delay     650
set reset_delay       0
set scan_delay        [expr {0.3 * $clk_period}]
set register_delay    2500

# A chain's first flop can sit anywhere on the tree (run 013: scan_in[2]'s
# 65 ps after the reference register), and only the port buffer lies in its
# path. Routed parasitics moved that path by at least 17 ps after repair, so
# repair aims 25 ps beyond the budget on the scan inputs.
set scan_in_early     -25

source constraints/ports_clk.sdc
source constraints/ports_cfg_clk.sdc
source constraints/crossings.sdc

# scan_en switches only in shift, where both clocks run at 10 ns, and is 0 in
# func. Its setup is therefore timed over the ten cycles of one shift period,
# and its hold stays on the launch edge so shift paths still get hold repair.
set_multicycle_path -setup 10 -from [must_ports scan_en]
set_multicycle_path -hold 9   -from [must_ports scan_en]

# The crossings bound from clk to cfg_clk would otherwise hold scan_en to one
# core cycle at the cfg_clk registers (run 012: -13.1 ps on
# u_reg_port.access_request/SE at global route). scan_en is timed against
# cfg_clk over the same shift period as against clk.
set_max_delay -ignore_clock_latency [expr {10 * $clk_period}] \
  -from [must_ports scan_en] -to [must_clocks cfg_clk]
