# =============================================================================
# clocks.sdc
# Clocks, margins, derates and port electricals
# =============================================================================

# Units are ps and fF from the ASAP7 Liberty. A macro view read first would
# switch them to ns and pF, and every figure below would be off by 1000.
if {[sta::unit_scale_suffix time] ne "1ps" || [sta::unit_scale_suffix capacitance] ne "1fF"} {
  error "SDC: expected ps and fF, the first Liberty read sets other units"
}

source constraints/query.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk     -period $clk_period     [must_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [must_ports cfg_clk]

set_clock_uncertainty -setup 30 [must_clocks clk cfg_clk]
set_clock_uncertainty -hold  10 [must_clocks clk cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [must_clocks clk cfg_clk]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [must_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [must_lib_cells */fakeregfile_*]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
# The block is timed with each input driven by a BUFx4. Its timing views are
# written without a driver, because write_timing_model counts an input's
# driving cell into every arc from that pin, and the chip top times its own
# driver into the pin's capacitance, so the delay would count twice. With
# the driver, the views put clk's outputs up to 29 ps late at SS, which makes
# hold at the top look better than it is. The scripts that write and check
# the views set ::inputs_undriven, and each input then takes 30 ps of
# transition, about what the BUFx4 gives at a data pin at SS.
if {[info exists ::inputs_undriven] && $::inputs_undriven} {
  set_input_transition 30 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
