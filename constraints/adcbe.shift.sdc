# ============================================================================
# adcbe.shift.sdc       Top-level timing in scan shift mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# The clock muxes put scan_clk on the ck_core net, which feeds the lanes,
# and on the ck_tx net. The divider gates pass every pulse, so scan_clk is
# the only clock at any register.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode high selects scan_clk at the clock muxes, in the lanes too, and
# holds the divider gates open.
set_case_analysis 1 [get_ports scan_mode]

# scan_en high selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# The slice clocks are idle while shifting, because each lane takes its
# write-side clock from its ck_core pin. Holding them keeps the lanes'
# slice clock pins out of this mode.
set_case_analysis 0 [get_ports {ck_smp0 ck_smp1 ck_smp2 ck_smp3 ck_smp4 ck_smp5 ck_smp6 ck_smp7}]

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
# Ports on scan_clk
# ----------------------------------------------------------------------------
set shift_inputs  [get_ports {frame_sync slice*_data* cfg_in_data* cfg_in_valid cfg_out_ready \
                              tx_in_data* scan_in*}]
set shift_outputs [get_ports {out_data* out_valid ck_div2_out cfg_in_ready cfg_out_data* \
                              cfg_out_valid tx_out_data* scan_out*}]
set shift_clock   [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_clock -max 3000.0 $shift_inputs
set_input_delay  {*}$shift_clock -min 0.0    $shift_inputs
set_output_delay {*}$shift_clock -max 3000.0 $shift_outputs
set_output_delay {*}$shift_clock -min 0.0    $shift_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset inputs stay asynchronous while shifting and feed only their
# synchronizers. They are bounded as in the functional mode.
set reset_inputs [get_ports {rst_core_n rst_smp*_n rst_tx_n}]
set_max_delay 1882.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
