# =============================================================================
# crossings.sdc
# Bounds on clock crossings and asynchronous resets
# =============================================================================

# Every bound is measured from the launching register's clock pin (or the
# reset port) without clock latency. Clock groups or full false paths would
# leave these paths unbounded.

# -----------------------------------------------------------------------------
# clk and cfg_clk
# -----------------------------------------------------------------------------

# Register requests cross into clk through two-flop synchronizers, with the
# request data held until the four-phase handshake completes. The bound keeps
# the held bits within one core cycle of the request flag.
set_max_delay -ignore_clock_latency $clk_period -from [must_clocks cfg_clk] -to [must_clocks clk]

# The acknowledge and read data return the same way, into cfg_clk.
set_max_delay -ignore_clock_latency $clk_period -from [must_clocks clk] -to [must_clocks cfg_clk]

# Hold has no meaning between asynchronous clocks, since the synchronizer
# absorbs any capture edge. Setup stays bounded by the lines above.
set_false_path -hold -from [must_clocks cfg_clk] -to [must_clocks clk]

# Same reason, opposite direction.
set_false_path -hold -from [must_clocks clk] -to [must_clocks cfg_clk]

source constraints/resets.sdc
