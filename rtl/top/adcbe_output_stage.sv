// ============================================================================
// adcbe_output_stage.sv Output stream registers on ck_div2
// ============================================================================

module adcbe_output_stage (
  input  logic         ck_core,
  input  logic         ck_div2,
  input  logic         core_rst,
  input  logic [127:0] z,
  output logic [255:0] out_data,
  output logic         out_valid
);

  // --------------------------------------------------------------------------
  // Frame assembly
  // --------------------------------------------------------------------------

  // Each unit's first output of a frame leaves the decimator one cycle before
  // its second, which goes straight to the ck_div2 register. Unit u carries
  // samples 2u+4 and 2u+5 of the frame, modulo 16, so its slice of the
  // register drives the 32 bits of out_data word (u+2) mod 8 above it.
  logic [127:0] low_q;
  logic [255:0] out_data_q;

  always_ff @(posedge ck_core) begin
    low_q <= z;
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_slice
    localparam int WORD = (unit + 2) % 8;

    always_ff @(posedge ck_div2) begin
      out_data_q[32 * WORD +: 32] <= {z[16 * unit +: 16], low_q[16 * unit +: 16]};
    end
  end

  assign out_data = out_data_q;

  // --------------------------------------------------------------------------
  // Output valid
  // --------------------------------------------------------------------------

  // fresh_q[0] is high while the lane outputs were loaded after the core reset
  // release. An output frame draws on lane outputs from eight cycles before
  // its launch edge onwards, so out_valid takes the flag seven flops later.
  logic [7:0] fresh_q;
  logic       out_valid_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      fresh_q <= 8'd0;
    end else begin
      fresh_q <= {fresh_q[6:0], 1'b1};
    end
  end

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= fresh_q[7];
    end
  end

  assign out_valid = out_valid_q;

endmodule
