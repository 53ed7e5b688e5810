# ============================================================================
# adcbe_lane.shift.sdc  Lane timing in scan shift mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# The shift clock enters on the ck_core port. The lane's clock mux puts it
# on the slice clock root and the divider gate passes every pulse, so it
# is the only clock at any lane register.
create_clock -name scan_clk -period 10000.0 [get_ports ck_core]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode high selects ck_core at the slice clock mux and holds the
# divider gate open.
set_case_analysis 1 [get_ports scan_mode]

# scan_en high selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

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
# Ports on scan_clk
# ----------------------------------------------------------------------------
set shift_inputs  [get_ports {ring_data* core_rst div_sync coef_we coef_re coef_addr* coef_data* \
                              lane_index* nbr_west_in* nbr_east_in* scan_in*}]
set shift_outputs [get_ports {coef_rdata* smp_out* stat_* nbr_west_out* nbr_east_out* scan_out*}]
set shift_clock   [at_mean_arrival scan_clk]
set_input_delay  {*}$shift_clock -max 4000.0 $shift_inputs
set_input_delay  {*}$shift_clock -min 0.0    $shift_inputs
set_output_delay {*}$shift_clock -max 4000.0 $shift_outputs
set_output_delay {*}$shift_clock -min 0.0    $shift_outputs

# ----------------------------------------------------------------------------
# Slice reset
# ----------------------------------------------------------------------------
# smp_rst_n stays asynchronous while shifting and feeds only its
# synchronizers. It is bounded as in the functional mode.
set_max_delay 1882.0 -ignore_clock_latency -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports smp_rst_n]
