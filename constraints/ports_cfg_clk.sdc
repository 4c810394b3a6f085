# =============================================================================
# ports_cfg_clk.sdc
# Port delays of the register port on cfg_clk
# =============================================================================

source /opt/signoff/sdc.tcl
set config [at_mean_arrival cfg_clk]

# Configuration reset, asynchronous like rst_n and bounded the same way.
# Without a budget it counts from the clock edge, as rst_n does.
if {$reset_delay > 0} {
  set_input_delay {*}$config -max $reset_delay [must_ports cfg_rst_n]
  set_input_delay {*}$config -min 0            [must_ports cfg_rst_n]
} else {
  set_input_delay -clock cfg_clk -max 0 [must_ports cfg_rst_n]
  set_input_delay -clock cfg_clk -min 0 [must_ports cfg_rst_n]
}

# Register port
set register_inputs  [must_ports reg_req reg_write reg_addr* reg_wdata*]
set register_outputs [must_ports reg_ack reg_rdata* reg_err]
set_input_delay  {*}$config -max $register_delay $register_inputs
set_input_delay  {*}$config -min 0               $register_inputs
set_output_delay {*}$config -max $register_delay $register_outputs
set_output_delay {*}$config -min 0               $register_outputs
