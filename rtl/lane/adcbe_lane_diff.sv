// ============================================================================
// adcbe_lane_diff.sv    Differentiator taps, sum and saturation
// ============================================================================

module adcbe_lane_diff #(
  parameter int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD
) (
  input  logic                              ck_core,
  input  logic                              core_rst,
  input  logic [1:0][DIFF_TAPS/2-1:0][16:0] diff,
  input  logic [1:0][15:0]                  centre,
  input  logic [1:0]                        centre_valid,
  input  logic                              centre_tag,
  input  logic [DIFF_TAPS/2-1:0][15:0]      tap,
  output logic [1:0][15:0]                  slope,
  output logic [1:0][15:0]                  x,
  output logic [1:0]                        x_valid,
  output logic                              next_tag
);

  localparam int TAPS = DIFF_TAPS / 2;

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [2:0][1:0]  valid_q;
  logic [1:0]       tag_q;
  logic [2:0][31:0] x_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], centre_valid};
    end
  end

  always_ff @(posedge ck_core) begin
    tag_q <= {tag_q[0], centre_tag};
    x_q   <= {x_q[1:0], centre};
  end

  // next_tag belongs to the pair that the next edge loads into slope.
  assign x_valid  = valid_q[2];
  assign next_tag = tag_q[1];
  assign x        = x_q[2];

  // --------------------------------------------------------------------------
  // Datapath per sample
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_sample
    logic signed [24:0] low_q  [TAPS];
    logic signed [24:0] high_q [TAPS];
    logic signed [28:0] low_sum;
    logic signed [28:0] high_sum;
    logic signed [20:0] low_sum_q;
    logic signed [28:0] high_sum_q;
    logic signed [28:0] total;
    logic signed [22:0] scaled;
    logic        [15:0] slope_q;

    // Partial products
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      always_ff @(posedge ck_core) begin
        low_q[k]  <= $signed(diff[i][k]) * $signed({1'b0, tap[k][7:0]});
        high_q[k] <= $signed(diff[i][k]) * $signed(tap[k][15:8]);
      end
    end

    // Column sums, rounding constant in the low sum
    always_comb begin
      low_sum  = 29'sd8192;
      high_sum = 29'sd0;
      for (int k = 0; k < TAPS; k++) begin
        low_sum  = low_sum + 29'(low_q[k]);
        high_sum = high_sum + 29'(high_q[k]);
      end
    end

    // The low byte of the low sum cannot carry into the result.
    always_ff @(posedge ck_core) begin
      low_sum_q  <= 21'(low_sum >>> 8);
      high_sum_q <= high_sum;
    end

    // Final sum and saturation
    assign total  = 29'(low_sum_q) + high_sum_q;
    assign scaled = 23'(total >>> 6);

    always_ff @(posedge ck_core) begin
      if (scaled > 23'sd32767) begin
        slope_q <= 16'h7fff;
      end else if (scaled < -23'sd32768) begin
        slope_q <= 16'h8000;
      end else begin
        slope_q <= scaled[15:0];
      end
    end

    assign slope[i] = slope_q;
  end

endmodule
