# ============================================================================
# no_resync.sed         RESYNC packet that issues no div_sync
# ============================================================================
# target: rtl/top/adcbe_clock_reset.sv

# The dividers stay in one phase, but no resync restarts them.
s/assign resync_quiet = !resync_req || resync_seen_q;/assign resync_quiet = 1'b1;/
