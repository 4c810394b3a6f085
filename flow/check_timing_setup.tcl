# =============================================================================
# check_timing_setup.tcl
# Stop on unconstrained endpoints or broken clocking
# =============================================================================

# Inputs without a delay are left out of the check on purpose: the clocks and
# the two resets have none, and the resets are bounded by set_max_delay.
set clean [check_setup -verbose -unconstrained_endpoints -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks]
if {!$clean} {
  error "check_setup found unconstrained endpoints or clocking faults, see above"
}

puts "check_setup: clean"
