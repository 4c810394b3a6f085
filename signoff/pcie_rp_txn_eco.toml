# =============================================================================
# pcie_rp_txn_eco.toml
# Sign-off configuration of release 1.1, the lock ECO
# =============================================================================

include  = "signoff/pcie_rp_txn.limits.toml"
name     = "pcie_rp_txn_eco"
design   = "build/eco/design.json"
patience = 4

# -----------------------------------------------------------------------------
# Implementation files
# -----------------------------------------------------------------------------

# The patched RTL through the flow's synthesis, so that equiv proves the
# change, and the ECO stage's database. The synthesis netlist is the copy
# that the ECO stage writes with flow/eco_synth_names.py: the registers that
# Yosys leaves unnamed carry the names of their partners in the start
# database, as the stage paired them, so that equiv pairs them by name and
# proves or refutes the pairing.
[files]
synth = "build/flow/results/asap7/pcie_rp_txn/eco/1_2_yosys.v"
odb   = "build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb"
gds   = "build/flow/results/asap7/pcie_rp_txn/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen release 1.0
# -----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/pcie_rp_txn/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The registers are the clock tree's new sinks, on leaves of u_reg_file. The
# removed cells are the 49 gates and buffers of the old cones that the
# patch's sweep leaves without a load, as its change list names them.
except = ["u_reg_file.window_lock*", "u_reg_file.request_in_reset*", "u_reg_file.request_quiet*",
          "_147781_", "_147786_", "_147787_", "_147788_", "_147789_", "_147790_", "_147791_",
          "_147792_", "_147793_", "_147794_", "_147795_", "_180010_", "_180332_", "_180333_",
          "_180334_", "_182121_", "_182124_", "_182127_", "_182130_", "_182134_", "_182137_",
          "_182140_", "_182143_", "_182146_", "_182149_", "_182152_", "_182157_", "_182160_",
          "_182163_", "_182167_", "_182170_", "_182173_", "_182176_", "_182179_", "_182182_",
          "_196212_", "_196213_", "_196214_", "_200029_", "_200152_", "_200158_", "_200159_",
          "_200160_", "_200161_", "_200177_", "_200178_", "place19605", "place19613", "place19614"]
reason = "the lock adds seven scan flops to clock leaves of u_reg_file (window_lock, request_in_reset and request_quiet[4:0]), and its new cones leave 49 cells of the old ones without a load, which the sweep removes; the cells that the ECO adds (prefix eco_) are not start cells, so placement and the clock tree do not list them"

# -----------------------------------------------------------------------------
# Targets of the ECO
# -----------------------------------------------------------------------------

# Bounds from the change as run 020 made it: 81 cells of the patched cones,
# 18 buffers of the design repair and 17 hold buffers added, the 49 cells
# of the sweep removed, no start cell resized or moved, and 369 nets
# rerouted as this check counts them (the stage's own count is 347 routed
# nets, 35 of them held nets that it released)
[[goal]]
figure = "cells_added"
max    = 116

[[goal]]
figure = "cells_removed"
max    = 49

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 369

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

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, and the resets are held inactive"

# -----------------------------------------------------------------------------
# Faults of the own scripts
# -----------------------------------------------------------------------------

[[fault]]
name    = "mailbox_valid_unknown"
patch   = "tests/cases/xprop_mailbox_valid.patch"
build   = "make eco-source"
command = "make check-xprop XPROP_DESIGN=build/eco/design.json"
says    = "XPROP mbx_valid unknown"

[[fault]]
name    = "scan_flop_bypassed"
build   = "python3 tests/cases/skip_scan_flop.py build/flow/results/asap7/pcie_rp_txn/eco/6_final.v build/flow/results/asap7/pcie_rp_txn/eco/scan_chains.json"
command = "python3 scripts/scan_shift_sim.py --jobs 1 --netlist build/flow/results/asap7/pcie_rp_txn/eco/6_final.v --chains build/flow/results/asap7/pcie_rp_txn/eco/scan_chains.json"
says    = "wrong bits from cycle"
needs   = ["build/flow/results/asap7/pcie_rp_txn/eco/6_final.v",
           "build/flow/results/asap7/pcie_rp_txn/eco/scan_chains.json"]
release = true

[[fault]]
name    = "slvt_over_ceiling"
build   = "openroad -python -no_splash -exit tests/cases/swap_to_slvt.py build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb"
command = "make check-slvt DB=build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb"
says    = "slvt_share: FAIL: SLVT"
needs   = ["build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb"]
release = true

# The clock report sets no limit on skew or slew, which the clocks and
# electrical checks judge, so its fault is a clock pin with no arrival.
[[fault]]
name    = "macro_clock_cut"
build   = "openroad -python -no_splash -exit tests/cases/cut_macro_clock.py build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb"
command = "make check-clock DB=build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb SPEF=build/flow/results/asap7/pcie_rp_txn/eco/6_final.spef"
says    = "no clock arrival at"
needs   = ["build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb",
           "build/flow/results/asap7/pcie_rp_txn/eco/6_final.spef"]
release = true

# The bus figures do not read the layers of a wire, so a bus off its planned
# layers cannot be planted. A bus net left without routing can.
[[fault]]
name    = "bus_net_unrouted"
build   = "openroad -python -no_splash -exit tests/cases/unroute_bus_net.py build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb"
command = "make check-buses DB=build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb SPEF=build/flow/results/asap7/pcie_rp_txn/eco/6_final.spef"
says    = "nets without a dbWire"
needs   = ["build/flow/results/asap7/pcie_rp_txn/eco/6_final.odb",
           "build/flow/results/asap7/pcie_rp_txn/eco/6_final.spef",
           "build/flow/results/asap7/pcie_rp_txn/eco/6_final.sdc"]
release = true

[[fault]]
name    = "abstract_pin_buried"
build   = "python3 tests/cases/bury_abstract_pin.py abstract/release_1.1/pcie_rp_txn.lef abstract/release_1.1/pcie_rp_txn.lef"
command = "make check-lef-route LEF_ROUTE_ABSTRACT=abstract/release_1.1/pcie_rp_txn.lef"
says    = "No access point for block/rx_valid"

# The memory check of the route stage, on a machine of the block's kind
# without swap
[[fault]]
name    = "route_memory_short"
patch   = "tests/cases/route_memory_short.patch"
command = "make check-route-memory"
says    = "detailed routing needs 58 GB"

# -----------------------------------------------------------------------------
# Hand-off views of release 1.1
# -----------------------------------------------------------------------------

# Abstracts for the chip top, written by make handoff from the ECO database
[[rebuilt]]
committed = "abstract/release_1.1/pcie_rp_txn.lef"
built     = "build/eco/handoff/pcie_rp_txn.lef"

[[rebuilt]]
committed = "abstract/release_1.1/pcie_rp_txn_slow.lib"
built     = "build/eco/handoff/pcie_rp_txn_slow.lib"

[[rebuilt]]
committed = "abstract/release_1.1/pcie_rp_txn_fast.lib"
built     = "build/eco/handoff/pcie_rp_txn_fast.lib"
