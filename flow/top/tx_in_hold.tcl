# ============================================================================
# tx_in_hold.tcl        Through-bus inputs held out of port buffering
# ============================================================================

# Sourced before global placement, which buffers every input port unless
# its net is held. Each tx_in_data bit drives one stage 1 register in the
# west strip; a port buffer between them doubled each bit's run across the
# strip, whose rows overflowed (47 tracks in run top-57a, none in run
# top-59a). The nets are freed again after placement (tx_in_free.tcl), so
# that the later repairs may still buffer them.
set_dont_touch [get_nets tx_in_data*]
