# ============================================================================
# adcbe_lane.func.sdc   Lane timing in functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# ck_core
# ----------------------------------------------------------------------------
create_clock -name ck_core -period 941.18 [get_ports ck_core]
set_clock_uncertainty -setup 28.24 [get_clocks ck_core]
set_clock_uncertainty -hold  8.00  [get_clocks ck_core]

# ----------------------------------------------------------------------------
# ck_div2
# ----------------------------------------------------------------------------
# The divider's clock gate passes every second ck_core pulse, so ck_div2 is
# declared on the gate output and shares the ck_core tree.
create_generated_clock -name ck_div2 -source [get_ports ck_core] -edges {1 2 5} \
  [get_pins u_divider.u_gate_div2.u_icg/GCLK]
set_clock_uncertainty -setup 56.47 [get_clocks ck_div2]
set_clock_uncertainty -hold  8.00  [get_clocks ck_div2]

# ----------------------------------------------------------------------------
# ck_smp
# ----------------------------------------------------------------------------
create_clock -name ck_smp -period 1882.36 [get_ports ck_smp]
set_clock_uncertainty -setup 56.47 [get_clocks ck_smp]
set_clock_uncertainty -hold  8.00  [get_clocks ck_smp]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode low keeps the slice clock on the write side and leaves the
# divider gate to its enable.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en low here. The flow leaves it free so that the
# shift paths between flops get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is static while the functional clocks run. In the flow it gets
  # the bound of an asynchronous input into every clock, so that its buffer
  # tree is not raced against one ck_core cycle. Shift timing is signed off
  # in the shift mode, where scan_en is a case-analysis constant.
  set scan_enable_clocks [all_clocks]
  set_max_delay -ignore_clock_latency 1882.36 -from [get_ports scan_en] -to $scan_enable_clocks
  set_false_path -hold -from [get_ports scan_en] -to $scan_enable_clocks
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Top interface on ck_core
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {core_rst div_sync coef_we coef_re coef_addr* coef_data* lane_index* scan_en}]
set core_outputs [get_ports {coef_rdata* smp_out* stat_*}]
set core_clock   [at_mean_arrival ck_core]
set_input_delay  {*}$core_clock -max 500.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0   $core_inputs
set_output_delay {*}$core_clock -max 500.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0   $core_outputs

# ----------------------------------------------------------------------------
# Neighbour links on ck_core
# ----------------------------------------------------------------------------
set link_inputs  [get_ports {nbr_west_in* nbr_east_in*}]
set link_outputs [get_ports {nbr_west_out* nbr_east_out*}]
set_input_delay  {*}$core_clock -max 680.0 $link_inputs
set_input_delay  {*}$core_clock -min 0.0   $link_inputs
set_output_delay {*}$core_clock -max 680.0 $link_outputs
set_output_delay {*}$core_clock -min 0.0   $link_outputs

# ----------------------------------------------------------------------------
# Slice interface on ck_smp
# ----------------------------------------------------------------------------
set slice_inputs [get_ports ring_data*]
set smp_clock    [at_mean_arrival ck_smp]
set_input_delay {*}$smp_clock -max 850.0 $slice_inputs
set_input_delay {*}$smp_clock -min -50.0 $slice_inputs

# ----------------------------------------------------------------------------
# Slice reset
# ----------------------------------------------------------------------------
# smp_rst_n is asynchronous and feeds only its synchronizers on both sides
# of the elastic buffer. The bound holds its release to one ck_smp period.
set_max_delay 1882.0 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]

# ----------------------------------------------------------------------------
# Elastic buffer crossing, ck_smp to ck_core and ck_div2
# ----------------------------------------------------------------------------
# The Gray write pointer and the toggle reach the read side only through
# synchronizers, and the entries are read only under a select taken from the
# synchronized pointer. Each path is bounded to one ck_smp period so that
# no pointer bit and no entry lags by a whole write. Hold has no meaning
# between the unrelated clocks.
set_max_delay 1882.0 -ignore_clock_latency -from [get_clocks ck_smp] -to [get_clocks {ck_core ck_div2}]
set_false_path -hold -from [get_clocks ck_smp] -to [get_clocks {ck_core ck_div2}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The flops take scan data only while shifting, so in this mode the scan
# ports are asynchronous to every clock, whichever domain a chain starts or
# ends in, and are bounded like the resets. Before the chains are stitched
# the ports reach no flop, and the bounds are left out.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {[llength [get_fanout -from $scan_inputs -endpoints_only -flat]] > 0} {
  set_max_delay 1882.0 -ignore_clock_latency -from $scan_inputs
  set_max_delay 1882.0 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
}
