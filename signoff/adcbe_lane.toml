# ============================================================================
# adcbe_lane.toml       Sign-off of the lane partition
# ============================================================================

include = "signoff/adcbe_lane.limits.toml"
design  = "designs/adcbe_lane.json"

[files]
synth = "build/lane/synth/adcbe_lane.v"
def   = "build/lane/final/adcbe_lane.def"
gds   = "build/lane/final/adcbe_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/adcbe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adcbe_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Shares of the top's cycle budgets, derived in the specification, section 7.6.
[[timing.port]]
name      = ["core_rst", "div_sync", "coef_*", "lane_index", "smp_out", "stat_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["nbr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name     = ["ring_data"]
modes    = ["func"]
input_ns = [-0.05, 0.85]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.write_gray_q*"]
reason = "Gray write pointer, sampled on the reference edge by two flops in ck_div2"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.toggle_q*"]
reason = "write toggle, sampled by two flops in ck_core to find the half period that holds the ck_smp edges"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.entry_q*"]
reason = "buffer entries, read in ck_div2 under a select taken from the synchronized Gray pointer, one ck_smp period or more after the write"

[[crossing]]
scheme = "reset"
from   = ["smp_rst_n"]
reason = "slice reset, synchronized by two flops in ck_smp for the write side and in ck_core for the read side"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"
