# ============================================================================
# port_buffers_free.tcl Port nets freed after global placement
# ============================================================================

# The tx_in_data and slice port nets were held through the flow's port
# buffering (port_buffers.tcl), so that later repairs may still buffer them.
unset_dont_touch [get_nets tx_in_data*]
unset_dont_touch [get_nets -regexp {slice[0-9]+_data.*}]
