# =============================================================================
# resets.sdc
# Bounds on the asynchronous reset inputs
# =============================================================================

# rst_n is asserted asynchronously, enters reset_sync and forces the valid
# and ready outputs on clk low. The bound keeps that fanout within one period
# of its own clock.
set_max_delay -ignore_clock_latency $clk_period -from [must_ports rst_n]

# cfg_rst_n does the same for the register port, within one cfg_clk period.
set_max_delay -ignore_clock_latency $cfg_clk_period -from [must_ports cfg_rst_n]

# An asynchronous input has no capture edge to hold against.
set_false_path -hold -from [must_ports rst_n cfg_rst_n]
