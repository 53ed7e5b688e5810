# Carrara-ADCBE lane partition: the specification's limits

kind = "block"
kit  = "asap7"

# planned size of one lane (about 22,000 instances), doubled as a ceiling
cells = 44000

[limits]
# 3% per rail in all, shared as 2% at the top and 1% in the lane
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[timing]
# one ck_smp period bounds every asynchronous crossing and input
max_delay_ns = 1.882

# ---------------------------------------------------------------- clocks
# setup uncertainty is 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name           = "ck_core"
modes          = ["func"]
period_ns      = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name           = "ck_div2"
modes          = ["func"]
period_ns      = 1.88236
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name           = "ck_smp"
modes          = ["func"]
period_ns      = 1.88236
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------- outline
# The outline that the utilization target gives at RTL freeze: the lane's
# cells and taps (about 3,390 um2) at 58%.

[[goal]]
figure = "die_area_um2"
max    = 5900
