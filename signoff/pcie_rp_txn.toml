# =============================================================================
# pcie_rp_txn.toml
# Sign-off configuration of the block
# =============================================================================

include = "signoff/pcie_rp_txn.limits.toml"
design  = "design.json"
patience = 4

# -----------------------------------------------------------------------------
# Implementation files
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/pcie_rp_txn/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/pcie_rp_txn/base/6_final.odb"
gds   = "build/flow/results/asap7/pcie_rp_txn/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's register file models have other port names, so own models stand in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after floorplan"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk to cfg_clk"

# Fixed fields of the AXI4 ports
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every manager burst starts on a 32-byte beat; byte positions travel in WSTRB and in the completion's realignment"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arid", "m_axi_awid", "m_axi_arburst", "m_axi_awburst", "m_axi_arsize", "m_axi_awsize"]
reason = "one ID (0) for every manager burst, INCR bursts of full 32-byte beats"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "a posted write is one burst of 1 to 9 beats, so AWLEN is at most 8 (interface specification, AXI4 manager)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the subordinate answers OKAY or SLVERR only, never EXOKAY or DECERR"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid", "m_axi_rid"]
reason = "every manager burst carries ID 0, so responses return in issue order and their ID is not needed"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast", "s_axi_wlast"]
reason = "bursts are counted by their length, so the last-beat flag adds nothing"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, and the interface specification ignores reg_addr[1:0]"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.access_request", "u_reg_file.access_acknowledge"]
reason = "four-phase request and acknowledge levels of the register access, two flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_write_data",
          "u_reg_file.access_read_data", "u_reg_file.access_error"]
reason = "held while their level is in the synchronizer, captured on the edge that sees the level"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted asynchronously and released through reset_sync"

# -----------------------------------------------------------------------------
# Faults of the own scripts
# -----------------------------------------------------------------------------

[[fault]]
name    = "mailbox_valid_unknown"
patch   = "tests/cases/xprop_mailbox_valid.patch"
command = "bash scripts/xprop_sim.sh"
says    = "XPROP mbx_valid unknown"

[[fault]]
name    = "scan_flop_bypassed"
build   = "python3 tests/cases/skip_scan_flop.py build/flow/results/asap7/pcie_rp_txn/base/6_final.v build/flow/results/asap7/pcie_rp_txn/base/scan_chains.json"
command = "python3 scripts/scan_shift_sim.py --jobs 1 --netlist build/flow/results/asap7/pcie_rp_txn/base/6_final.v --chains build/flow/results/asap7/pcie_rp_txn/base/scan_chains.json"
says    = "wrong bits from cycle"
needs   = ["build/flow/results/asap7/pcie_rp_txn/base/6_final.v",
           "build/flow/results/asap7/pcie_rp_txn/base/scan_chains.json"]
release = true

[[fault]]
name    = "slvt_over_ceiling"
build   = "openroad -python -no_splash -exit tests/cases/swap_to_slvt.py build/flow/results/asap7/pcie_rp_txn/base/6_final.odb"
command = "make check-slvt DB=build/flow/results/asap7/pcie_rp_txn/base/6_final.odb"
says    = "slvt_share: FAIL: SLVT"
needs   = ["build/flow/results/asap7/pcie_rp_txn/base/6_final.odb"]
release = true

# The clock report sets no limit on skew or slew, which the clocks and
# electrical checks judge, so its fault is a clock pin with no arrival.
[[fault]]
name    = "macro_clock_cut"
build   = "openroad -python -no_splash -exit tests/cases/cut_macro_clock.py build/flow/results/asap7/pcie_rp_txn/base/6_final.odb"
command = "make check-clock DB=build/flow/results/asap7/pcie_rp_txn/base/6_final.odb SPEF=build/flow/results/asap7/pcie_rp_txn/base/6_final.spef"
says    = "no clock arrival at"
needs   = ["build/flow/results/asap7/pcie_rp_txn/base/6_final.odb",
           "build/flow/results/asap7/pcie_rp_txn/base/6_final.spef"]
release = true

# The bus figures do not read the layers of a wire, so a bus off its planned
# layers cannot be planted. A bus net left without routing can.
[[fault]]
name    = "bus_net_unrouted"
build   = "openroad -python -no_splash -exit tests/cases/unroute_bus_net.py build/flow/results/asap7/pcie_rp_txn/base/6_final.odb"
command = "make check-buses DB=build/flow/results/asap7/pcie_rp_txn/base/6_final.odb SPEF=build/flow/results/asap7/pcie_rp_txn/base/6_final.spef"
says    = "nets without a dbWire"
needs   = ["build/flow/results/asap7/pcie_rp_txn/base/6_final.odb",
           "build/flow/results/asap7/pcie_rp_txn/base/6_final.spef",
           "build/flow/results/asap7/pcie_rp_txn/base/6_final.sdc"]
release = true

# The script is run directly, because make check-floorplan remakes the
# placement first.
[[fault]]
name    = "macro_off_edge"
build   = "openroad -python -no_splash -exit tests/cases/lift_macro.py build/flow/results/asap7/pcie_rp_txn/base/3_place.odb"
command = "python3 scripts/check_floorplan.py build/flow/results/asap7/pcie_rp_txn/base/3_place.odb"
says    = "core edge"
needs   = ["build/flow/results/asap7/pcie_rp_txn/base/3_place.odb"]

[[fault]]
name    = "abstract_pin_buried"
build   = "python3 tests/cases/bury_abstract_pin.py abstract/pcie_rp_txn.lef abstract/pcie_rp_txn.lef"
command = "make check-lef-route"
says    = "No access point for block/rx_valid"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Abstracts for the chip top, written by make handoff from the routed database
[[rebuilt]]
committed = "abstract/pcie_rp_txn.lef"
built     = "build/handoff/pcie_rp_txn.lef"

[[rebuilt]]
committed = "abstract/pcie_rp_txn_slow.lib"
built     = "build/handoff/pcie_rp_txn_slow.lib"

[[rebuilt]]
committed = "abstract/pcie_rp_txn_fast.lib"
built     = "build/handoff/pcie_rp_txn_fast.lib"
