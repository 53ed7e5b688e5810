// ============================================================================
// adcbe_lane.sv         Lane partition, four rings
// ============================================================================

module adcbe_lane
  import adcbe_pkg::*;
#(
  parameter int DIFF_TAPS = DIFF_TAPS_BUILD
) (
  input  logic                            ck_smp,
  input  logic [51:0]                     ring_data,
  input  logic                            smp_rst_n,
  input  logic                            ck_core,
  input  logic                            core_rst,
  input  logic                            div_sync,
  input  logic                            coef_we,
  input  logic                            coef_re,
  input  logic [4:0]                      coef_addr,
  input  logic [15:0]                     coef_data,
  output logic [15:0]                     coef_rdata,
  output logic [31:0]                     smp_out,
  output logic [1:0]                      stat_valid,
  output logic                            stat_locked,
  output logic                            stat_guard,
  input  logic [nbr_width(DIFF_TAPS)-1:0] nbr_west_in,
  output logic [nbr_width(DIFF_TAPS)-1:0] nbr_west_out,
  input  logic [nbr_width(DIFF_TAPS)-1:0] nbr_east_in,
  output logic [nbr_width(DIFF_TAPS)-1:0] nbr_east_out,
  input  logic [2:0]                      lane_index,
  input  logic                            scan_en,
  input  logic                            scan_mode,
  input  logic [5:0]                      scan_in,
  output logic [5:0]                      scan_out
);

  localparam int TAPS = DIFF_TAPS / 2;

  if (DIFF_TAPS < 6 || DIFF_TAPS > 12 || DIFF_TAPS % 2 != 0) begin : g_bad_taps
    $error("DIFF_TAPS must be even and within 6 to 12");
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       ck_smp_root;
  logic       ck_div2;
  logic       ck_div4_unused;
  logic [1:0] phase;
  logic       smp_rst;
  logic       slice_rst;
  logic       restart;

  // In shift mode the lane's ck_core pin also clocks the slice side.
  adcbe_clock_mux u_smp_clock_mux (
    .clk0   (ck_smp),
    .clk1   (ck_core),
    .select (scan_mode),
    .clk    (ck_smp_root)
  );

  adcbe_divider #(
    .DIV4 (0)
  ) u_divider (
    .ck_core   (ck_core),
    .div_sync  (div_sync),
    .scan_mode (scan_mode),
    .ck_div2   (ck_div2),
    .ck_div4   (ck_div4_unused),
    .phase     (phase)
  );

  adcbe_lane_reset u_reset (
    .ck_smp    (ck_smp_root),
    .ck_core   (ck_core),
    .core_rst  (core_rst),
    .smp_rst_n (smp_rst_n),
    .div_sync  (div_sync),
    .smp_rst   (smp_rst),
    .slice_rst (slice_rst),
    .restart   (restart)
  );

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic [3:0][15:0]      offset;
  logic [3:0][15:0]      gain;
  logic [3:0][15:0]      skew;
  logic [2:0]            frame_offset;
  logic [TAPS-1:0][15:0] tap;
  logic                  locked;
  logic                  guard;
  logic                  second_half;

  adcbe_lane_coef #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_coef (
    .ck_core      (ck_core),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .coef_we      (coef_we),
    .coef_re      (coef_re),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_rdata   (coef_rdata),
    .status       ({slice_rst, second_half, guard, locked}),
    .offset       (offset),
    .gain         (gain),
    .skew         (skew),
    .frame_offset (frame_offset),
    .tap          (tap)
  );

  // --------------------------------------------------------------------------
  // Elastic buffer
  // --------------------------------------------------------------------------

  logic [2:0]  write_gray;
  logic        write_toggle;
  logic [2:0]  read_entry;
  logic        read_valid;
  logic [51:0] step;
  logic        frame_valid;
  logic        prev_valid;

  adcbe_lane_buffer u_buffer (
    .ck_smp       (ck_smp_root),
    .smp_rst      (smp_rst),
    .ring_data    (ring_data),
    .write_gray   (write_gray),
    .write_toggle (write_toggle),
    .ck_div2      (ck_div2),
    .core_rst     (core_rst),
    .restart      (restart),
    .read_entry   (read_entry),
    .read_valid   (read_valid),
    .step         (step),
    .frame_valid  (frame_valid),
    .prev_valid   (prev_valid)
  );

  adcbe_lane_lock u_lock (
    .ck_div2      (ck_div2),
    .ck_core      (ck_core),
    .core_rst     (core_rst),
    .restart      (restart),
    .slice_rst    (slice_rst),
    .phase_odd    (phase[0]),
    .write_gray   (write_gray),
    .write_toggle (write_toggle),
    .frame_offset (frame_offset),
    .read_entry   (read_entry),
    .read_valid   (read_valid),
    .locked       (locked),
    .guard        (guard),
    .second_half  (second_half)
  );

  assign stat_locked = locked;
  assign stat_guard  = guard;

  // --------------------------------------------------------------------------
  // Word to sample, offset and gain
  // --------------------------------------------------------------------------

  logic [1:0][12:0] sample;
  logic             sample_valid;
  logic             sample_tag;
  logic [1:0][15:0] x;
  logic [1:0]       x_valid;
  logic             x_tag;
  logic [33:0]      east_pair;
  logic [33:0]      west_pair;

  adcbe_lane_serializer u_serializer (
    .ck_core      (ck_core),
    .core_rst     (core_rst),
    .phase_odd    (phase[0]),
    .restart      (restart),
    .step         (step),
    .frame_valid  (frame_valid),
    .prev_valid   (prev_valid),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_tag   (sample_tag)
  );

  adcbe_lane_gain u_gain (
    .ck_core      (ck_core),
    .core_rst     (core_rst),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_tag   (sample_tag),
    .offset       (offset),
    .gain         (gain),
    .x            (x),
    .x_valid      (x_valid),
    .x_tag        (x_tag),
    .east_pair    (east_pair),
    .west_pair    (west_pair)
  );

  // --------------------------------------------------------------------------
  // Neighbour links and window
  // --------------------------------------------------------------------------

  logic [nbr_width(DIFF_TAPS)-1:0] west_word;
  logic [nbr_width(DIFF_TAPS)-1:0] east_word;
  logic [1:0][TAPS-1:0][16:0] diff;
  logic [1:0][15:0]           centre;
  logic [1:0]                 centre_valid;
  logic                       centre_tag;

  adcbe_lane_link #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_link (
    .ck_core      (ck_core),
    .x_tag        (x_tag),
    .east_pair    (east_pair),
    .west_pair    (west_pair),
    .nbr_west_in  (nbr_west_in),
    .nbr_west_out (nbr_west_out),
    .nbr_east_in  (nbr_east_in),
    .nbr_east_out (nbr_east_out),
    .west_word    (west_word),
    .east_word    (east_word)
  );

  adcbe_lane_window #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_window (
    .ck_core      (ck_core),
    .core_rst     (core_rst),
    .lane_index   (lane_index),
    .x            (x),
    .x_valid      (x_valid),
    .x_tag        (x_tag),
    .west_word    (west_word),
    .east_word    (east_word),
    .diff         (diff),
    .centre       (centre),
    .centre_valid (centre_valid),
    .centre_tag   (centre_tag)
  );

  // --------------------------------------------------------------------------
  // Differentiator and skew correction
  // --------------------------------------------------------------------------

  logic [1:0][15:0] slope;
  logic [1:0][15:0] slope_x;
  logic [1:0]       slope_valid;
  logic             slope_tag;

  adcbe_lane_diff #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_diff (
    .ck_core      (ck_core),
    .core_rst     (core_rst),
    .diff         (diff),
    .centre       (centre),
    .centre_valid (centre_valid),
    .centre_tag   (centre_tag),
    .tap          (tap),
    .slope        (slope),
    .x            (slope_x),
    .x_valid      (slope_valid),
    .next_tag     (slope_tag)
  );

  adcbe_lane_skew u_skew (
    .ck_core   (ck_core),
    .core_rst  (core_rst),
    .slope     (slope),
    .x         (slope_x),
    .x_valid   (slope_valid),
    .next_tag  (slope_tag),
    .skew      (skew),
    .smp_out   (smp_out),
    .smp_valid (stat_valid)
  );

  // Chains are stitched after placement.
  assign scan_out = 6'd0;

endmodule
