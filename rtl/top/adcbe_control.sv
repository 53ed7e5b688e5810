// ============================================================================
// adcbe_control.sv      Configuration, coefficient access and estimation
// ============================================================================

module adcbe_control #(
  parameter int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD
) (
  input  logic          ck_core,
  input  logic          ck_div2,
  input  logic          ck_div4,
  input  logic          core_rst,
  input  logic          frame_phase,

  // Packet link
  input  logic [31:0]   cfg_in_data,
  input  logic          cfg_in_valid,
  output logic          cfg_in_ready,
  output logic [31:0]   cfg_out_data,
  output logic          cfg_out_valid,
  input  logic          cfg_out_ready,

  // Lanes
  output logic [7:0]    coef_we,
  output logic [7:0]    coef_re,
  output logic [4:0]    coef_addr,
  output logic [15:0]   coef_data,
  input  logic [127:0]  coef_rdata,
  input  logic [255:0]  smp,
  input  logic [15:0]   smp_valid,
  input  logic [7:0]    lane_locked,
  input  logic [7:0]    lane_guard,

  // Capture buffer
  output logic          capture_arm,
  input  logic          capture_running,
  input  logic          capture_done,
  output logic          capture_rd_req,
  output logic [10:0]   capture_rd_addr,
  input  logic [31:0]   capture_rd_data,
  input  logic          capture_rd_valid,

  output logic          resync_req
);

  // ------------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------------

  logic [15:0] reg_address;
  logic        reg_write;
  logic [23:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_readable;
  logic        reg_writable;

  logic        link_request;
  logic        link_write;
  logic        link_all_lanes;
  logic [2:0]  link_lane;
  logic [4:0]  link_address;
  logic [15:0] link_write_data;
  logic        link_done;

  logic        band_store;
  logic        band_load;
  logic [3:0]  band_number;
  logic        band_finished;
  logic [15:0] band_valid;
  logic        band_hold;
  logic        band_request;
  logic        band_write;
  logic        band_all_lanes;
  logic [2:0]  band_lane;
  logic [2:0]  band_quad;
  logic [63:0] band_write_data;
  logic        band_done;

  logic        step_request;
  logic [2:0]  step_lane;
  logic [3:0]  step_address;
  logic        step_down;
  logic        step_unsigned;
  logic [7:0]  step_size;
  logic        step_done;

  logic [63:0] coef_read_word;

  logic        estimator_request;
  logic [1:0]  estimator_command;
  logic        estimator_done;
  logic        estimator_running;
  logic [15:0] estimator_rounds;
  logic [2:0]  update_enable;
  logic [3:0]  interval_log2;
  logic [3:0]  round_log2;
  logic [7:0]  offset_step;
  logic [7:0]  gain_step;
  logic [7:0]  skew_step;

  logic        capture_busy;
  logic        capture_complete;

  // ------------------------------------------------------------------------
  // Packet link and registers (ck_div2)
  // ------------------------------------------------------------------------

  adcbe_link u_link (
    .ck_div2           (ck_div2),
    .core_rst          (core_rst),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .reg_address       (reg_address),
    .reg_write         (reg_write),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_readable      (reg_readable),
    .reg_writable      (reg_writable),
    .coef_request      (link_request),
    .coef_write        (link_write),
    .coef_all_lanes    (link_all_lanes),
    .coef_lane         (link_lane),
    .coef_address      (link_address),
    .coef_write_data   (link_write_data),
    .coef_done         (link_done),
    .coef_read_data    (coef_read_word[15:0]),
    .band_store        (band_store),
    .band_load         (band_load),
    .band_number       (band_number),
    .band_done         (band_finished),
    .band_valid        (band_valid),
    .estimator_request (estimator_request),
    .estimator_command (estimator_command),
    .estimator_done    (estimator_done),
    .capture_arm       (capture_arm),
    .capture_running   (capture_running),
    .capture_done      (capture_done),
    .capture_busy      (capture_busy),
    .capture_complete  (capture_complete),
    .capture_rd_req    (capture_rd_req),
    .capture_rd_addr   (capture_rd_addr),
    .capture_rd_data   (capture_rd_data),
    .capture_rd_valid  (capture_rd_valid),
    .resync_req        (resync_req)
  );

  adcbe_registers #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_registers (
    .ck_div2           (ck_div2),
    .core_rst          (core_rst),
    .address           (reg_address),
    .write             (reg_write),
    .write_data        (reg_write_data),
    .read_data         (reg_read_data),
    .readable          (reg_readable),
    .writable          (reg_writable),
    .lane_locked       (lane_locked),
    .lane_guard        (lane_guard),
    .capture_busy      (capture_busy),
    .capture_complete  (capture_complete),
    .estimator_running (estimator_running),
    .estimator_rounds  (estimator_rounds),
    .band_valid        (band_valid),
    .update_enable     (update_enable),
    .interval_log2     (interval_log2),
    .round_log2        (round_log2),
    .offset_step       (offset_step),
    .gain_step         (gain_step),
    .skew_step         (skew_step)
  );

  // ------------------------------------------------------------------------
  // Profile store (ck_div2)
  // ------------------------------------------------------------------------

  adcbe_profile_store #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_profile_store (
    .ck_div2         (ck_div2),
    .core_rst        (core_rst),
    .store           (band_store),
    .load            (band_load),
    .band            (band_number),
    .done            (band_finished),
    .band_valid      (band_valid),
    .host_hold       (band_hold),
    .host_request    (band_request),
    .host_write      (band_write),
    .host_all_lanes  (band_all_lanes),
    .host_lane       (band_lane),
    .host_quad       (band_quad),
    .host_write_data (band_write_data),
    .host_done       (band_done),
    .host_read_data  (coef_read_word)
  );

  // ------------------------------------------------------------------------
  // Estimator (ck_div4, capture on ck_core)
  // ------------------------------------------------------------------------

  adcbe_estimator u_estimator (
    .ck_core         (ck_core),
    .ck_div4         (ck_div4),
    .core_rst        (core_rst),
    .frame_phase     (frame_phase),
    .smp             (smp),
    .smp_valid       (smp_valid),
    .command_request (estimator_request),
    .command         (estimator_command),
    .command_done    (estimator_done),
    .running         (estimator_running),
    .rounds          (estimator_rounds),
    .update_enable   (update_enable),
    .interval_log2   (interval_log2),
    .round_log2      (round_log2),
    .offset_step     (offset_step),
    .gain_step       (gain_step),
    .skew_step       (skew_step),
    .step_request    (step_request),
    .step_lane       (step_lane),
    .step_address    (step_address),
    .step_down       (step_down),
    .step_unsigned   (step_unsigned),
    .step_size       (step_size),
    .step_done       (step_done)
  );

  // ------------------------------------------------------------------------
  // Coefficient arbiter (ck_core)
  // ------------------------------------------------------------------------

  adcbe_coef_arbiter u_coef_arbiter (
    .ck_core         (ck_core),
    .core_rst        (core_rst),
    .link_request    (link_request),
    .link_write      (link_write),
    .link_all_lanes  (link_all_lanes),
    .link_lane       (link_lane),
    .link_address    (link_address),
    .link_write_data (link_write_data),
    .link_done       (link_done),
    .band_hold       (band_hold),
    .band_request    (band_request),
    .band_write      (band_write),
    .band_all_lanes  (band_all_lanes),
    .band_lane       (band_lane),
    .band_address    ({band_quad, 2'b00}),
    .band_write_data (band_write_data),
    .band_done       (band_done),
    .step_request    (step_request),
    .step_lane       (step_lane),
    .step_address    ({1'b0, step_address}),
    .step_down       (step_down),
    .step_unsigned   (step_unsigned),
    .step_size       (step_size),
    .step_done       (step_done),
    .read_word       (coef_read_word),
    .coef_we         (coef_we),
    .coef_re         (coef_re),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_rdata      (coef_rdata)
  );

endmodule
