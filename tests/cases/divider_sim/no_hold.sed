# ============================================================================
# no_hold.sed           Divider without pulse suppression after div_sync
# ============================================================================
# target: rtl/common/adcbe_divider.sv

# The divider restarts at once, so a divided period comes out short.
s/hold_q  <= 3'd4;/hold_q  <= 3'd0;/
