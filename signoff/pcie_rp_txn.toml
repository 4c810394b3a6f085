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
