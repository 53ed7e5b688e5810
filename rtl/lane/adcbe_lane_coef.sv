// ============================================================================
// adcbe_lane_coef.sv    Coefficient registers and read-back
// ============================================================================

module adcbe_lane_coef #(
  parameter int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD
) (
  input  logic                         ck_core,
  input  logic                         core_rst,
  input  logic                         scan_en,
  input  logic                         coef_we,
  input  logic                         coef_re,
  input  logic [4:0]                   coef_addr,
  input  logic [15:0]                  coef_data,
  output logic [15:0]                  coef_rdata,
  input  logic [3:0]                   status,
  output logic [3:0][15:0]             offset,
  output logic [3:0][15:0]             gain,
  output logic [3:0][15:0]             skew,
  output logic [2:0]                   frame_offset,
  output logic [DIFF_TAPS/2-1:0][15:0] tap
);

  localparam int TAPS = DIFF_TAPS / 2;

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [4:0] ADDR_OFFSET       = 5'd0;
  localparam logic [4:0] ADDR_GAIN         = 5'd4;
  localparam logic [4:0] ADDR_SKEW         = 5'd8;
  localparam logic [4:0] ADDR_FRAME_OFFSET = 5'd12;
  localparam logic [4:0] ADDR_STATUS       = 5'd13;
  localparam logic [4:0] ADDR_TAP          = 5'd16;

  localparam logic [15:0] GAIN_ONE = 16'h4000;

  // Maximally flat central difference for this K in Q2.14, h_1 in the low word.
  // The series (-1)^(k+1)/k cut at even K has no ramp response.
  localparam logic [5:0][15:0] TAP_RESET_K3 = {
    16'h0000, 16'h0000, 16'h0000, 16'h0111, 16'hf666, 16'h3000
  };
  localparam logic [5:0][15:0] TAP_RESET_K4 = {
    16'h0000, 16'h0000, 16'hffc5, 16'h0270, 16'hf333, 16'h3333
  };
  localparam logic [5:0][15:0] TAP_RESET_K5 = {
    16'h0000, 16'h000d, 16'hff5d, 16'h03cf, 16'hf0c3, 16'h3555
  };
  localparam logic [5:0][15:0] TAP_RESET_K6 = {
    16'hfffd, 16'h002b, 16'hfedb, 16'h0514, 16'heedb, 16'h36db
  };
  localparam logic [5:0][15:0] TAP_RESET = (TAPS == 3) ? TAP_RESET_K3 :
                                           (TAPS == 4) ? TAP_RESET_K4 :
                                           (TAPS == 5) ? TAP_RESET_K5 :
                                                         TAP_RESET_K6;

  // --------------------------------------------------------------------------
  // Group clocks
  // --------------------------------------------------------------------------

  // One gate per group. Reset opens every gate so that the synchronous
  // reset values load.
  logic write_offset;
  logic write_gain;
  logic write_skew;
  logic write_frame_offset;
  logic write_tap;
  logic ck_offset;
  logic ck_gain;
  logic ck_skew;
  logic ck_frame_offset;
  logic ck_tap;

  assign write_offset       = coef_we && coef_addr[4:2] == 3'd0;
  assign write_gain         = coef_we && coef_addr[4:2] == 3'd1;
  assign write_skew         = coef_we && coef_addr[4:2] == 3'd2;
  assign write_frame_offset = coef_we && coef_addr == ADDR_FRAME_OFFSET;
  assign write_tap          = coef_we && coef_addr >= ADDR_TAP && coef_addr < ADDR_TAP + 5'(TAPS);

  adcbe_clock_gate u_gate_offset (
    .clk         (ck_core),
    .enable      (write_offset || core_rst),
    .test_enable (scan_en),
    .gclk        (ck_offset)
  );

  adcbe_clock_gate u_gate_gain (
    .clk         (ck_core),
    .enable      (write_gain || core_rst),
    .test_enable (scan_en),
    .gclk        (ck_gain)
  );

  adcbe_clock_gate u_gate_skew (
    .clk         (ck_core),
    .enable      (write_skew || core_rst),
    .test_enable (scan_en),
    .gclk        (ck_skew)
  );

  adcbe_clock_gate u_gate_frame_offset (
    .clk         (ck_core),
    .enable      (write_frame_offset || core_rst),
    .test_enable (scan_en),
    .gclk        (ck_frame_offset)
  );

  adcbe_clock_gate u_gate_tap (
    .clk         (ck_core),
    .enable      (write_tap || core_rst),
    .test_enable (scan_en),
    .gclk        (ck_tap)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [3:0][15:0]      offset_q;
  logic [3:0][15:0]      gain_q;
  logic [3:0][15:0]      skew_q;
  logic [2:0]            frame_offset_q;
  logic [TAPS-1:0][15:0] tap_q;

  always_ff @(posedge ck_offset) begin
    for (int j = 0; j < 4; j++) begin
      if (core_rst) begin
        offset_q[j] <= 16'd0;
      end else if (write_offset && coef_addr[1:0] == 2'(j)) begin
        offset_q[j] <= coef_data;
      end
    end
  end

  always_ff @(posedge ck_gain) begin
    for (int j = 0; j < 4; j++) begin
      if (core_rst) begin
        gain_q[j] <= GAIN_ONE;
      end else if (write_gain && coef_addr[1:0] == 2'(j)) begin
        gain_q[j] <= coef_data;
      end
    end
  end

  always_ff @(posedge ck_skew) begin
    for (int j = 0; j < 4; j++) begin
      if (core_rst) begin
        skew_q[j] <= 16'd0;
      end else if (write_skew && coef_addr[1:0] == 2'(j)) begin
        skew_q[j] <= coef_data;
      end
    end
  end

  always_ff @(posedge ck_frame_offset) begin
    if (core_rst) begin
      frame_offset_q <= 3'd0;
    end else if (write_frame_offset) begin
      frame_offset_q <= coef_data[2:0];
    end
  end

  always_ff @(posedge ck_tap) begin
    for (int k = 0; k < TAPS; k++) begin
      if (core_rst) begin
        tap_q[k] <= TAP_RESET[k];
      end else if (write_tap && coef_addr == ADDR_TAP + 5'(k)) begin
        tap_q[k] <= coef_data;
      end
    end
  end

  assign offset       = offset_q;
  assign gain         = gain_q;
  assign skew         = skew_q;
  assign frame_offset = frame_offset_q;
  assign tap          = tap_q;

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  logic [15:0] read_value;
  logic [15:0] rdata_q;

  always_comb begin
    read_value = 16'd0;
    if (coef_addr[4:2] == ADDR_OFFSET[4:2]) begin
      read_value = offset_q[coef_addr[1:0]];
    end else if (coef_addr[4:2] == ADDR_GAIN[4:2]) begin
      read_value = gain_q[coef_addr[1:0]];
    end else if (coef_addr[4:2] == ADDR_SKEW[4:2]) begin
      read_value = skew_q[coef_addr[1:0]];
    end else if (coef_addr == ADDR_FRAME_OFFSET) begin
      read_value = {13'd0, frame_offset_q};
    end else if (coef_addr == ADDR_STATUS) begin
      read_value = {12'd0, status};
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        if (coef_addr == ADDR_TAP + 5'(k)) begin
          read_value = tap_q[k];
        end
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      rdata_q <= 16'd0;
    end else if (coef_re) begin
      rdata_q <= read_value;
    end
  end

  assign coef_rdata = rdata_q;

endmodule
