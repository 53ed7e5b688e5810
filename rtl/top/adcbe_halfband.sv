// ============================================================================
// adcbe_halfband.sv     One output of the 15-tap halfband filter
// ============================================================================

module adcbe_halfband (
  input  logic              ck_core,
  input  logic [14:0][15:0] window,
  output logic [15:0]       z
);

  // window[i] is y[2m - 14 + i]. Only the centre and the even offsets carry
  // non-zero taps.
  logic signed [15:0] tap [15];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      tap[i] = window[i];
    end
  end

  // --------------------------------------------------------------------------
  // Symmetric pairs
  // --------------------------------------------------------------------------

  logic signed [15:0] centre_q;
  logic signed [16:0] pair1_q;
  logic signed [16:0] pair3_q;
  logic signed [16:0] pair5_q;
  logic signed [16:0] pair7_q;

  always_ff @(posedge ck_core) begin
    centre_q <= tap[7];
    pair1_q  <= tap[6] + tap[8];
    pair3_q  <= tap[4] + tap[10];
    pair5_q  <= tap[2] + tap[12];
    pair7_q  <= tap[0] + tap[14];
  end

  // --------------------------------------------------------------------------
  // Constant multiplies and sum
  // --------------------------------------------------------------------------

  // Taps in canonical signed digits:
  //   16384 = 2^14
  //   10256 = 2^13 + 2^11 + 2^4
  //   -2976 = -2^11 - 2^10 + 2^6 + 2^5
  //    1323 = 2^10 + 2^8 + 2^5 + 2^4 - 2^2 - 2^0
  //    -554 = -2^9 - 2^5 - 2^3 - 2^1
  // The terms are summed in two groups of nine and ten, so that the last
  // stage holds one add and the saturation ahead of the output register,
  // which sits at the north edge. The centre, h[+-1] and h[+-3] group with
  // the rounding term needs 32 bits, the h[+-5] and h[+-7] group 28 bits.
  localparam logic signed [31:0] ROUNDING = 32'sd16384;

  logic signed [31:0] centre;
  logic signed [31:0] pair1;
  logic signed [31:0] pair3;
  logic signed [27:0] pair5;
  logic signed [27:0] pair7;
  logic signed [31:0] inner;
  logic signed [27:0] outer;
  logic signed [31:0] inner_q;
  logic signed [27:0] outer_q;

  assign centre = 32'(centre_q);
  assign pair1  = 32'(pair1_q);
  assign pair3  = 32'(pair3_q);
  assign pair5  = 28'(pair5_q);
  assign pair7  = 28'(pair7_q);

  assign inner = (centre <<< 14)
               + (pair1 <<< 13) + (pair1 <<< 11) + (pair1 <<< 4)
               - (pair3 <<< 11) - (pair3 <<< 10) + (pair3 <<< 6) + (pair3 <<< 5)
               + ROUNDING;

  assign outer = (pair5 <<< 10) + (pair5 <<< 8) + (pair5 <<< 5) + (pair5 <<< 4)
               - (pair5 <<< 2) - pair5
               - (pair7 <<< 9) - (pair7 <<< 5) - (pair7 <<< 3) - (pair7 <<< 1);

  always_ff @(posedge ck_core) begin
    inner_q <= inner;
    outer_q <= outer;
  end

  // --------------------------------------------------------------------------
  // Final sum, scale and saturate
  // --------------------------------------------------------------------------

  logic signed [31:0] sum;
  logic [16:0]        scaled;

  assign sum    = inner_q + 32'(outer_q);
  assign scaled = 17'(sum >>> 15);

  always_comb begin
    if (scaled[16] == scaled[15]) begin
      z = scaled[15:0];
    end else if (scaled[16]) begin
      z = 16'h8000;
    end else begin
      z = 16'h7fff;
    end
  end

endmodule
