# ============================================================================
# adcbe.func.sdc        Top-level timing in functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# ck_core
# ----------------------------------------------------------------------------
create_clock -name ck_core -period 941.18 [get_ports ck_core]
set_clock_uncertainty -setup 28.24 [get_clocks ck_core]
set_clock_uncertainty -hold  8.00  [get_clocks ck_core]

# ----------------------------------------------------------------------------
# ck_div2 and ck_div4
# ----------------------------------------------------------------------------
# Every divider gates ck_core, so its clocks are declared on the gate
# outputs and share the ck_core tree. ck_div2 is one clock over all nine
# gates: the top's own, and the eight lane gates where the lanes are read
# as netlists for flat timing.
set div2_gates [get_pins u_clock_reset.u_divider.u_gate_div2.u_icg/GCLK]
set lane_gates [get_pins -quiet u_lane*/*u_gate_div2.u_icg/GCLK]
create_generated_clock -name ck_div2 -source [get_ports ck_core] -edges {1 2 5} \
  [concat $div2_gates $lane_gates]
set_clock_uncertainty -setup 56.47 [get_clocks ck_div2]
set_clock_uncertainty -hold  8.00  [get_clocks ck_div2]

# The top divider also gates every fourth ck_core pulse for the estimator.
create_generated_clock -name ck_div4 -source [get_ports ck_core] -edges {1 2 9} \
  [get_pins u_clock_reset.u_divider.g_div4.u_gate_div4.u_icg/GCLK]
set_clock_uncertainty -setup 112.94 [get_clocks ck_div4]
set_clock_uncertainty -hold  8.00   [get_clocks ck_div4]

# ck_div2 leaves on ck_div2_out as the phase reference of the stream and
# the link.
create_generated_clock -name ck_div2_out -source $div2_gates -master_clock ck_div2 \
  -divide_by 1 [get_ports ck_div2_out]
set_clock_uncertainty -setup 56.47 [get_clocks ck_div2_out]
set_clock_uncertainty -hold  8.00  [get_clocks ck_div2_out]

# ----------------------------------------------------------------------------
# ck_smp0 to ck_smp7
# ----------------------------------------------------------------------------
set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
  create_clock -name ck_smp$lane -period 1882.36 [get_ports ck_smp$lane]
  set_clock_uncertainty -setup 56.47 [get_clocks ck_smp$lane]
  set_clock_uncertainty -hold  8.00  [get_clocks ck_smp$lane]
}

# ----------------------------------------------------------------------------
# ck_tx
# ----------------------------------------------------------------------------
create_clock -name ck_tx -period 1000.0 [get_ports ck_tx]
set_clock_uncertainty -setup 30.0 [get_clocks ck_tx]
set_clock_uncertainty -hold  8.0  [get_clocks ck_tx]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode low puts ck_core and ck_tx on their clock nets and leaves the
# divider gates to their enables.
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

# The SRAM macros have a typical view only, so their delays are derated
# by 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Slice inputs on ck_smp0 to ck_smp7
# ----------------------------------------------------------------------------
foreach lane $lanes {
  set slice_inputs [get_ports slice${lane}_data*]
  set smp_clock    [at_mean_arrival ck_smp$lane]
  set_input_delay {*}$smp_clock -max 750.0 $slice_inputs
  set_input_delay {*}$smp_clock -min 0.0   $slice_inputs
}

# ----------------------------------------------------------------------------
# Output stream and configuration link on ck_div2
# ----------------------------------------------------------------------------
set link_inputs  [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set link_outputs [get_ports {out_data* out_valid cfg_in_ready cfg_out_data* cfg_out_valid}]
set div2_clock   [at_mean_arrival ck_div2]
set_input_delay  {*}$div2_clock -max 940.0 $link_inputs
set_input_delay  {*}$div2_clock -min 0.0   $link_inputs
set_output_delay {*}$div2_clock -max 940.0 $link_outputs
set_output_delay {*}$div2_clock -min 0.0   $link_outputs

# ----------------------------------------------------------------------------
# Frame reference on ck_core
# ----------------------------------------------------------------------------
set core_clock [at_mean_arrival ck_core]
set_input_delay {*}$core_clock -max 470.0 [get_ports frame_sync]
set_input_delay {*}$core_clock -min 0.0   [get_ports frame_sync]

# ----------------------------------------------------------------------------
# Through-bus on ck_tx
# ----------------------------------------------------------------------------
set tx_clock [at_mean_arrival ck_tx]
set_input_delay  {*}$tx_clock -max 550.0 [get_ports tx_in_data*]
set_input_delay  {*}$tx_clock -min 0.0   [get_ports tx_in_data*]
set_output_delay {*}$tx_clock -max 500.0 [get_ports tx_out_data*]
set_output_delay {*}$tx_clock -min 0.0   [get_ports tx_out_data*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_core_n, rst_smp0_n to rst_smp7_n and rst_tx_n are asynchronous and
# feed only synchronizers in their own domains. The bound holds a release
# to one ck_smp period.
set reset_inputs [get_ports {rst_core_n rst_smp*_n rst_tx_n}]
set_max_delay 1882.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Elastic buffer crossings in the lanes
# ----------------------------------------------------------------------------
# Only where the lanes are read as netlists. The Gray write pointer and the
# toggle reach the read side through synchronizers, and the entries are read
# under a select from the synchronized pointer. Each path is bounded to one
# ck_smp period, and hold has no meaning between the unrelated clocks.
if {[llength $lane_gates] > 0} {
  foreach lane $lanes {
    set_max_delay 1882.0 -ignore_clock_latency -from [get_clocks ck_smp$lane] -to [get_clocks {ck_core ck_div2}]
    set_false_path -hold -from [get_clocks ck_smp$lane] -to [get_clocks {ck_core ck_div2}]
  }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is timed against ck_core only in the flow, where it is left free.
set_input_delay {*}$core_clock -max 300.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0   [get_ports scan_en]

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
