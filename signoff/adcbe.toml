# ============================================================================
# adcbe.toml            Sign-off of the top level
# ============================================================================

include = "signoff/adcbe.limits.toml"
design  = "designs/adcbe.json"

[files]
synth = "build/top/synth/adcbe.v"
def   = "build/top/final/adcbe.def"
gds   = "build/top/final/adcbe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/adcbe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adcbe.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's own budget for the frame reference, half a ck_core
# period.
[[timing.port]]
name     = ["frame_sync"]
modes    = ["func"]
input_ns = [0.0, 0.47]

# Shift budgets leave 1 ns between a top port and a lane pin, whose own
# budget is 4 ns.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "adcbe_lane"
lef  = "build/lane/abstract/adcbe_lane.lef"
gds  = "build/lane/final/adcbe_lane.gds"
lib  = { slow = "build/lane/abstract/adcbe_lane.slow.lib", typical = "build/lane/abstract/adcbe_lane.typical.lib", fast = "build/lane/abstract/adcbe_lane.fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tx_n"]
reason = "asynchronous resets, each synchronized by two flops in its own domain before use"

[[crossing]]
scheme = "other"
from   = ["rst_smp*_n"]
reason = "slice resets pass straight to their lanes, which synchronize them on both sides of the elastic buffer"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
modes  = ["func"]
reason = "scan data, which the flops take only while shifting"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"
