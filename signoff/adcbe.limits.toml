# Carrara-ADCBE top level: the specification's limits

kind = "block"
kit  = "asap7"

# planned size of the top's own logic (about 20,000 instances), doubled as a ceiling
cells = 40000

[limits]
# 3% per rail in all, shared as 2% at the top and 1% in the lane
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.0 }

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
name           = "ck_div4"
modes          = ["func"]
period_ns      = 3.76471
uncertainty_ns = [0.008, 0.11294]

[[timing.clock]]
name           = "ck_smp*"
modes          = ["func"]
period_ns      = 1.88236
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name           = "ck_tx"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name           = "ck_div2_out"
modes          = ["func"]
optional       = true
period_ns      = 1.88236
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------- ports
# delays count from the mean clock arrival at the port registers

[[timing.port]]
name     = "slice*"
modes    = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.94]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.94]
output_ns = [0.0, 0.94]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------- goals
# throughput and latency from the sustained workload of the testbench

[[goal]]
figure = "bench_input_samples_per_cycle"
min    = 16.0

[[goal]]
figure = "bench_output_samples_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 28

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# ---------------------------------------------------------------- outline
# The outline that the utilization targets give at RTL freeze: eight lane
# outlines at 58% (8 x 5,845.7 um2) and the top's own cells, macros and
# taps (about 14,090 um2 as routed) at 52% of the region outside the lanes.

[[goal]]
figure = "die_area_um2"
max    = 74000
