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

  // The first eight outputs of a frame leave the decimator one cycle before
  // the last eight, which go straight to the ck_div2 register.
  logic [127:0] low_q;
  logic [255:0] out_data_q;

  always_ff @(posedge ck_core) begin
    low_q <= z;
  end

  always_ff @(posedge ck_div2) begin
    out_data_q <= {z, low_q};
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
