# ============================================================================
# post_cts.tcl          Constraints against the built tree, then repair
# ============================================================================

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the block's SDC is read again here. The flow
# has dropped SDC_FILE by this stage, and BLOCK_SDC_FILE carries the path.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

# Tree figures
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
