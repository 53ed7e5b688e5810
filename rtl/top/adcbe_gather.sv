// ============================================================================
// adcbe_gather.sv       Register stage for the lane outputs
// ============================================================================

module adcbe_gather (
  input  logic         ck_core,
  input  logic [255:0] lane_smp,
  input  logic [15:0]  lane_valid,
  input  logic [7:0]   lane_locked,
  input  logic [7:0]   lane_guard,
  output logic [255:0] smp,
  output logic [15:0]  smp_valid,
  output logic [7:0]   locked,
  output logic [7:0]   guard
);

  logic [255:0] smp_q;
  logic [15:0]  smp_valid_q;
  logic [7:0]   locked_q;
  logic [7:0]   guard_q;

  always_ff @(posedge ck_core) begin
    smp_q       <= lane_smp;
    smp_valid_q <= lane_valid;
    locked_q    <= lane_locked;
    guard_q     <= lane_guard;
  end

  assign smp       = smp_q;
  assign smp_valid = smp_valid_q;
  assign locked    = locked_q;
  assign guard     = guard_q;

endmodule
