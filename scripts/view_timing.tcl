# =============================================================================
# view_timing.tcl
# The block at one corner, func mode, as its timing views describe it
# =============================================================================

# Sourced by handoff_liberty.tcl and check_handoff.tcl with corner, database
# and parasitics set. One corner is loaded per session: with both loaded,
# write_timing_model gives the fast view the slow corner's delays.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $database
read_spef $parasitics

# Timed as sign-off times the block, except that the inputs have no driving
# cell (constraints/clocks.sdc gives the reason and the transition in its
# place).
set ::clock_tree_built 1
set ::inputs_undriven 1
read_sdc constraints/func.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
