# ============================================================================
# lane_bad.sdc          Lane constraints that the flat timing must fail
# ============================================================================

source constraints/adcbe_lane.func.sdc

# ck_core loses most of its cycle to uncertainty
set_clock_uncertainty -setup 500.0 [get_clocks ck_core]

# The clock source lies 700 ps before the port, past the insertion limit
set_clock_latency -source 700.0 [get_clocks ck_core]

# ck_div2 comes 150 ps after ck_core, past the skew limit
set_clock_latency -source 150.0 [get_clocks ck_div2]

set_false_path -from [get_ports lane_index*]
