// ============================================================================
// adcbe_lane_serializer.sv  Ring pair select and word to sample
// ============================================================================

module adcbe_lane_serializer (
  input  logic             ck_core,
  input  logic             core_rst,
  input  logic             phase_odd,
  input  logic             restart,
  input  logic [51:0]      step,
  input  logic             frame_valid,
  input  logic             prev_valid,
  output logic [1:0][12:0] sample,
  output logic             sample_valid,
  output logic             sample_tag
);

  // Rings 4L and 4L+1 are taken in phase 0, rings 4L+2 and 4L+3 in phase 1.
  logic [1:0][12:0] sample_q;
  logic             sample_valid_q;
  logic             sample_tag_q;

  for (genvar i = 0; i < 2; i++) begin : g_sample
    logic [12:0] ring_step;

    assign ring_step = phase_odd ? step[13*(i+2) +: 13] : step[13*i +: 13];

    // Subtracting mid-code from the modulo-8192 step flips its top bit.
    always_ff @(posedge ck_core) begin
      sample_q[i] <= {~ring_step[12], ring_step[11:0]};
    end
  end

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= frame_valid && prev_valid && !restart;
    end
  end

  always_ff @(posedge ck_core) begin
    sample_tag_q <= phase_odd;
  end

  assign sample       = sample_q;
  assign sample_valid = sample_valid_q;
  assign sample_tag   = sample_tag_q;

endmodule
