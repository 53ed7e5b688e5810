# ============================================================================
# pre_cts.tcl           Clock wire estimate for the tree builder
# ============================================================================

# The tree runs on M4 and M5. The platform's clock estimate of 51 ohm/um
# would size the tree for wires more than twice as resistive as M5.
set_wire_rc -clock -layer M5
