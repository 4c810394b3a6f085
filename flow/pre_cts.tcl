# =============================================================================
# pre_cts.tcl
# Clock wire parasitics for the tree builder
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree's trunks
# run on M5 at about 19, so the builder would over-buffer the 1 GHz tree.
set_wire_rc -clock -layer M5
