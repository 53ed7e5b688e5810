// ============================================================================
// adcbe_lane_skew.sv    Skew correction and lane output
// ============================================================================

module adcbe_lane_skew (
  input  logic             ck_core,
  input  logic             core_rst,
  input  logic [1:0][15:0] slope,
  input  logic [1:0][15:0] x,
  input  logic [1:0]       x_valid,
  input  logic             next_tag,
  input  logic [3:0][15:0] skew,
  output logic [31:0]      smp_out,
  output logic [1:0]       smp_valid
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [1:0][1:0]  valid_q;
  logic [1:0][31:0] x_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], x_valid};
    end
  end

  always_ff @(posedge ck_core) begin
    x_q <= {x_q[0], x};
  end

  // --------------------------------------------------------------------------
  // Datapath per sample
  // --------------------------------------------------------------------------

  logic [31:0] out_q;
  logic [1:0]  out_valid_q;

  for (genvar i = 0; i < 2; i++) begin : g_sample
    logic        [15:0] skew_q;
    logic signed [16:0] low_q;
    logic signed [24:0] high_q;
    logic signed [24:0] total;
    logic signed [17:0] correction_q;
    logic signed [18:0] corrected;

    // Ring coefficient, taken with the slope so the multiply starts from flops
    always_ff @(posedge ck_core) begin
      skew_q <= next_tag ? skew[i+2] : skew[i];
    end

    // Partial products, rounding constant folded into the low half, whose
    // low byte cannot carry into the result
    always_ff @(posedge ck_core) begin
      low_q  <= 17'(($signed(slope[i]) * $signed({1'b0, skew_q[7:0]}) + 25'sd16384) >>> 8);
      high_q <= $signed(slope[i]) * $signed(skew_q[15:8]);
    end

    // Correction
    assign total = 25'(low_q) + high_q;

    always_ff @(posedge ck_core) begin
      correction_q <= 18'(total >>> 7);
    end

    // Subtract and saturate
    assign corrected = 19'($signed(x_q[1][16*i +: 16])) - 19'(correction_q);

    always_ff @(posedge ck_core) begin
      if (!valid_q[1][i]) begin
        out_q[16*i +: 16] <= 16'd0;
      end else if (corrected > 19'sd32767) begin
        out_q[16*i +: 16] <= 16'h7fff;
      end else if (corrected < -19'sd32768) begin
        out_q[16*i +: 16] <= 16'h8000;
      end else begin
        out_q[16*i +: 16] <= corrected[15:0];
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      out_valid_q <= 2'd0;
    end else begin
      out_valid_q <= valid_q[1];
    end
  end

  assign smp_out   = out_q;
  assign smp_valid = out_valid_q;

endmodule
