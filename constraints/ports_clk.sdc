# =============================================================================
# ports_clk.sdc
# Port delays of the interfaces on clk
# =============================================================================

# Budgets count from the mean clock arrival at the registers. Before the tree
# at_mean_arrival gives plain '-clock clk', after it a reference pin as well.
# OpenSTA cannot replace a delay that has a reference pin, so every port is
# named exactly once for -max and once for -min.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous and bounded in crossings.sdc. The delay gives it a
# clocked arrival, without which check_setup counts its endpoints as
# unconstrained even though the bound covers them. With no budget (func) it
# counts from the clock edge: a mean-arrival reference would add the tree's
# insertion delay to a path that set_max_delay bounds without clock latency.
if {$reset_delay > 0} {
  set_input_delay {*}$core -max $reset_delay [must_ports rst_n]
  set_input_delay {*}$core -min 0            [must_ports rst_n]
} else {
  set_input_delay -clock clk -max 0 [must_ports rst_n]
  set_input_delay -clock clk -min 0 [must_ports rst_n]
}

# -----------------------------------------------------------------------------
# Receive and transmit streams, west
# -----------------------------------------------------------------------------
set link_inputs  [must_ports rx_valid rx_data* rx_sop rx_eop rx_dwen* tx_ready tx_credit_p tx_credit_np]
set link_outputs [must_ports rx_ready rx_credit_p rx_credit_np rx_credit_cpl tx_valid tx_data* tx_sop tx_eop tx_dwen*]
set_input_delay  {*}$core -max $link_delay $link_inputs
set_input_delay  {*}$core -min 0           $link_inputs
set_output_delay {*}$core -max $link_delay $link_outputs
set_output_delay {*}$core -min 0           $link_outputs

# -----------------------------------------------------------------------------
# AXI4 manager, east
# -----------------------------------------------------------------------------
set manager_inputs  [must_ports -filter "direction == input"  m_axi_*]
set manager_outputs [must_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core -max $manager_delay $manager_inputs
set_input_delay  {*}$core -min 0              $manager_inputs
set_output_delay {*}$core -max $manager_delay $manager_outputs
set_output_delay {*}$core -min 0              $manager_outputs

# -----------------------------------------------------------------------------
# AXI4 subordinate, north
# -----------------------------------------------------------------------------
set subordinate_inputs  [must_ports -filter "direction == input"  s_axi_*]
set subordinate_outputs [must_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$core -max $subordinate_delay $subordinate_inputs
set_input_delay  {*}$core -min 0                  $subordinate_inputs
set_output_delay {*}$core -max $subordinate_delay $subordinate_outputs
set_output_delay {*}$core -min 0                  $subordinate_outputs

# -----------------------------------------------------------------------------
# Mailbox port, south
# -----------------------------------------------------------------------------
set mailbox_inputs  [must_ports mbx_ready]
set mailbox_outputs [must_ports mbx_valid mbx_data*]
set_input_delay  {*}$core -max $mailbox_delay $mailbox_inputs
set_input_delay  {*}$core -min 0              $mailbox_inputs
set_output_delay {*}$core -max $mailbox_delay $mailbox_outputs
set_output_delay {*}$core -min 0              $mailbox_outputs

# -----------------------------------------------------------------------------
# Scan, north
# -----------------------------------------------------------------------------
set scan_controls [must_ports scan_en scan_mode]
set scan_inputs   [must_ports scan_in*]
set scan_outputs  [must_ports scan_out*]
set_input_delay  {*}$core -max $scan_delay    $scan_controls
set_input_delay  {*}$core -min 0              $scan_controls
set_input_delay  {*}$core -max $scan_delay    $scan_inputs
set_input_delay  {*}$core -min $scan_in_early $scan_inputs
set_output_delay {*}$core -max $scan_delay    $scan_outputs
set_output_delay {*}$core -min 0              $scan_outputs
