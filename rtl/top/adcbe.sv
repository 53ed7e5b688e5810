// ============================================================================
// adcbe.sv              Carrara-ADCBE top level
// ============================================================================

module adcbe (
  input  logic         ck_core,
  input  logic         frame_sync,
  input  logic         rst_core_n,
  input  logic         ck_smp0,
  input  logic         ck_smp1,
  input  logic         ck_smp2,
  input  logic         ck_smp3,
  input  logic         ck_smp4,
  input  logic         ck_smp5,
  input  logic         ck_smp6,
  input  logic         ck_smp7,
  input  logic [51:0]  slice0_data,
  input  logic [51:0]  slice1_data,
  input  logic [51:0]  slice2_data,
  input  logic [51:0]  slice3_data,
  input  logic [51:0]  slice4_data,
  input  logic [51:0]  slice5_data,
  input  logic [51:0]  slice6_data,
  input  logic [51:0]  slice7_data,
  input  logic         rst_smp0_n,
  input  logic         rst_smp1_n,
  input  logic         rst_smp2_n,
  input  logic         rst_smp3_n,
  input  logic         rst_smp4_n,
  input  logic         rst_smp5_n,
  input  logic         rst_smp6_n,
  input  logic         rst_smp7_n,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         ck_div2_out,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         ck_tx,
  input  logic         rst_tx_n,
  input  logic [383:0] tx_in_data,
  output logic [383:0] tx_out_data,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [57:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [57:0]  scan_out
);

  localparam int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD;
  localparam int NBR_W     = adcbe_pkg::nbr_width(DIFF_TAPS);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Shift mode puts scan_clk on the ck_core net of the lanes and the top, and
  // on ck_tx. The divided clocks follow through their open gates.
  logic core_clk;
  logic tx_clk;

  adcbe_clock_mux u_core_clock_mux (
    .clk0   (ck_core),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (core_clk)
  );

  adcbe_clock_mux u_tx_clock_mux (
    .clk0   (ck_tx),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (tx_clk)
  );

  logic       ck_div2;
  logic       ck_div4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] div_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       frame_phase;
  logic [7:0] lane_core_rst;
  logic [7:0] lane_div_sync;
  logic       control_core_rst;
  logic       datapath_core_rst;
  logic       resync_req;

  adcbe_clock_reset u_clock_reset (
    .ck_core           (core_clk),
    .scan_mode         (scan_mode),
    .rst_core_n        (rst_core_n),
    .frame_sync        (frame_sync),
    .resync_req        (resync_req),
    .ck_div2           (ck_div2),
    .ck_div4           (ck_div4),
    .phase             (div_phase),
    .frame_phase       (frame_phase),
    .lane_core_rst     (lane_core_rst),
    .lane_div_sync     (lane_div_sync),
    .control_core_rst  (control_core_rst),
    .datapath_core_rst (datapath_core_rst)
  );

  assign ck_div2_out = ck_div2;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [7:0]             coef_we;
  logic [7:0]             coef_re;
  logic [4:0]             coef_addr;
  logic [15:0]            coef_data;
  logic [127:0]           coef_rdata;
  logic [255:0]           lane_smp;
  logic [15:0]            lane_valid;
  logic [7:0]             lane_locked;
  logic [7:0]             lane_guard;
  logic [7:0][NBR_W-1:0]  to_east;
  logic [7:0][NBR_W-1:0]  to_west;

  // Neighbour links run flop to flop between lanes, lane 7 east to lane 0
  // west included. Only repeaters may be added on them.

  adcbe_lane u_lane0 (
    .ck_smp       (ck_smp0),
    .ring_data    (slice0_data),
    .smp_rst_n    (rst_smp0_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[0]),
    .div_sync     (lane_div_sync[0]),
    .coef_we      (coef_we[0]),
    .coef_re      (coef_re[0]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[15:0]),
    .smp_out      (lane_smp[31:0]),
    .stat_valid   (lane_valid[1:0]),
    .stat_locked  (lane_locked[0]),
    .stat_guard   (lane_guard[0]),
    .nbr_west_in  (to_east[7]),
    .nbr_west_out (to_west[0]),
    .nbr_east_in  (to_west[1]),
    .nbr_east_out (to_east[0]),
    .lane_index   (3'd0),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  adcbe_lane u_lane1 (
    .ck_smp       (ck_smp1),
    .ring_data    (slice1_data),
    .smp_rst_n    (rst_smp1_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[1]),
    .div_sync     (lane_div_sync[1]),
    .coef_we      (coef_we[1]),
    .coef_re      (coef_re[1]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[31:16]),
    .smp_out      (lane_smp[63:32]),
    .stat_valid   (lane_valid[3:2]),
    .stat_locked  (lane_locked[1]),
    .stat_guard   (lane_guard[1]),
    .nbr_west_in  (to_east[0]),
    .nbr_west_out (to_west[1]),
    .nbr_east_in  (to_west[2]),
    .nbr_east_out (to_east[1]),
    .lane_index   (3'd1),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  adcbe_lane u_lane2 (
    .ck_smp       (ck_smp2),
    .ring_data    (slice2_data),
    .smp_rst_n    (rst_smp2_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[2]),
    .div_sync     (lane_div_sync[2]),
    .coef_we      (coef_we[2]),
    .coef_re      (coef_re[2]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[47:32]),
    .smp_out      (lane_smp[95:64]),
    .stat_valid   (lane_valid[5:4]),
    .stat_locked  (lane_locked[2]),
    .stat_guard   (lane_guard[2]),
    .nbr_west_in  (to_east[1]),
    .nbr_west_out (to_west[2]),
    .nbr_east_in  (to_west[3]),
    .nbr_east_out (to_east[2]),
    .lane_index   (3'd2),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  adcbe_lane u_lane3 (
    .ck_smp       (ck_smp3),
    .ring_data    (slice3_data),
    .smp_rst_n    (rst_smp3_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[3]),
    .div_sync     (lane_div_sync[3]),
    .coef_we      (coef_we[3]),
    .coef_re      (coef_re[3]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[63:48]),
    .smp_out      (lane_smp[127:96]),
    .stat_valid   (lane_valid[7:6]),
    .stat_locked  (lane_locked[3]),
    .stat_guard   (lane_guard[3]),
    .nbr_west_in  (to_east[2]),
    .nbr_west_out (to_west[3]),
    .nbr_east_in  (to_west[4]),
    .nbr_east_out (to_east[3]),
    .lane_index   (3'd3),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  adcbe_lane u_lane4 (
    .ck_smp       (ck_smp4),
    .ring_data    (slice4_data),
    .smp_rst_n    (rst_smp4_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[4]),
    .div_sync     (lane_div_sync[4]),
    .coef_we      (coef_we[4]),
    .coef_re      (coef_re[4]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[79:64]),
    .smp_out      (lane_smp[159:128]),
    .stat_valid   (lane_valid[9:8]),
    .stat_locked  (lane_locked[4]),
    .stat_guard   (lane_guard[4]),
    .nbr_west_in  (to_east[3]),
    .nbr_west_out (to_west[4]),
    .nbr_east_in  (to_west[5]),
    .nbr_east_out (to_east[4]),
    .lane_index   (3'd4),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[29:24]),
    .scan_out     (scan_out[29:24])
  );

  adcbe_lane u_lane5 (
    .ck_smp       (ck_smp5),
    .ring_data    (slice5_data),
    .smp_rst_n    (rst_smp5_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[5]),
    .div_sync     (lane_div_sync[5]),
    .coef_we      (coef_we[5]),
    .coef_re      (coef_re[5]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[95:80]),
    .smp_out      (lane_smp[191:160]),
    .stat_valid   (lane_valid[11:10]),
    .stat_locked  (lane_locked[5]),
    .stat_guard   (lane_guard[5]),
    .nbr_west_in  (to_east[4]),
    .nbr_west_out (to_west[5]),
    .nbr_east_in  (to_west[6]),
    .nbr_east_out (to_east[5]),
    .lane_index   (3'd5),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[35:30]),
    .scan_out     (scan_out[35:30])
  );

  adcbe_lane u_lane6 (
    .ck_smp       (ck_smp6),
    .ring_data    (slice6_data),
    .smp_rst_n    (rst_smp6_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[6]),
    .div_sync     (lane_div_sync[6]),
    .coef_we      (coef_we[6]),
    .coef_re      (coef_re[6]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[111:96]),
    .smp_out      (lane_smp[223:192]),
    .stat_valid   (lane_valid[13:12]),
    .stat_locked  (lane_locked[6]),
    .stat_guard   (lane_guard[6]),
    .nbr_west_in  (to_east[5]),
    .nbr_west_out (to_west[6]),
    .nbr_east_in  (to_west[7]),
    .nbr_east_out (to_east[6]),
    .lane_index   (3'd6),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[41:36]),
    .scan_out     (scan_out[41:36])
  );

  adcbe_lane u_lane7 (
    .ck_smp       (ck_smp7),
    .ring_data    (slice7_data),
    .smp_rst_n    (rst_smp7_n),
    .ck_core      (core_clk),
    .core_rst     (lane_core_rst[7]),
    .div_sync     (lane_div_sync[7]),
    .coef_we      (coef_we[7]),
    .coef_re      (coef_re[7]),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata[127:112]),
    .smp_out      (lane_smp[255:224]),
    .stat_valid   (lane_valid[15:14]),
    .stat_locked  (lane_locked[7]),
    .stat_guard   (lane_guard[7]),
    .nbr_west_in  (to_east[6]),
    .nbr_west_out (to_west[7]),
    .nbr_east_in  (to_west[0]),
    .nbr_east_out (to_east[7]),
    .lane_index   (3'd7),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[47:42]),
    .scan_out     (scan_out[47:42])
  );

  // The top's own chains are stitched by the flow, so scan_in[57:48] has no
  // load in the RTL.
  assign scan_out[57:48] = '0;

  // ==========================================================================
  // Lane output registers
  // ==========================================================================

  logic [255:0] smp;
  logic [15:0]  smp_valid;
  logic [7:0]   locked;
  logic [7:0]   guard;

  adcbe_gather u_gather (
    .ck_core     (core_clk),
    .lane_smp    (lane_smp),
    .lane_valid  (lane_valid),
    .lane_locked (lane_locked),
    .lane_guard  (lane_guard),
    .smp         (smp),
    .smp_valid   (smp_valid),
    .locked      (locked),
    .guard       (guard)
  );

  // ==========================================================================
  // Output stream
  // ==========================================================================

  logic [127:0] z;

  adcbe_decimator u_decimator (
    .ck_core  (core_clk),
    .phase    (div_phase[0]),
    .lane_smp (lane_smp),
    .smp      (smp),
    .z        (z)
  );

  adcbe_output_stage u_output_stage (
    .ck_core   (core_clk),
    .ck_div2   (ck_div2),
    .core_rst  (datapath_core_rst),
    .z         (z),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  // ==========================================================================
  // Capture buffer
  // ==========================================================================

  logic        capture_arm;
  logic        capture_running;
  logic        capture_done;
  logic        capture_rd_req;
  logic [10:0] capture_rd_addr;
  logic [31:0] capture_rd_data;
  logic        capture_rd_valid;

  adcbe_capture u_capture (
    .ck_core          (core_clk),
    .ck_div2          (ck_div2),
    .core_rst         (datapath_core_rst),
    .phase            (div_phase[0]),
    .smp              (smp),
    .capture_arm      (capture_arm),
    .capture_running  (capture_running),
    .capture_done     (capture_done),
    .capture_rd_req   (capture_rd_req),
    .capture_rd_addr  (capture_rd_addr),
    .capture_rd_data  (capture_rd_data),
    .capture_rd_valid (capture_rd_valid)
  );

  // ==========================================================================
  // Configuration, coefficients and estimator
  // ==========================================================================

  adcbe_control #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_control (
    .ck_core          (core_clk),
    .ck_div2          (ck_div2),
    .ck_div4          (ck_div4),
    .core_rst         (control_core_rst),
    .frame_phase      (frame_phase),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .coef_we          (coef_we),
    .coef_re          (coef_re),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .coef_rdata       (coef_rdata),
    .smp              (smp),
    .smp_valid        (smp_valid),
    .lane_locked      (locked),
    .lane_guard       (guard),
    .capture_arm      (capture_arm),
    .capture_running  (capture_running),
    .capture_done     (capture_done),
    .capture_rd_req   (capture_rd_req),
    .capture_rd_addr  (capture_rd_addr),
    .capture_rd_data  (capture_rd_data),
    .capture_rd_valid (capture_rd_valid),
    .resync_req       (resync_req)
  );

  // ==========================================================================
  // Through-bus
  // ==========================================================================

  adcbe_through_bus u_through_bus (
    .ck_tx       (tx_clk),
    .rst_tx_n    (rst_tx_n),
    .tx_in_data  (tx_in_data),
    .tx_out_data (tx_out_data)
  );

endmodule
