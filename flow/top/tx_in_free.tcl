# ============================================================================
# tx_in_free.tcl        Through-bus input nets freed after global placement
# ============================================================================

# The tx_in_data port nets were held through the flow's port buffering
# (tx_in_buffers.tcl), so that later repairs may still buffer them.
unset_dont_touch [get_nets tx_in_data*]
