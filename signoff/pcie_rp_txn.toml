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
