# ============================================================================
# tx_in_free.tcl        Through-bus inputs freed after global placement
# ============================================================================

# The tx_in_data nets were held through port buffering (tx_in_hold.tcl).
unset_dont_touch [get_nets tx_in_data*]
