// ============================================================================
// adcbe_sync_random.sv  Synchronizer that resolves near-edge changes at random
// ============================================================================

`timescale 1ns / 1ps

// The first flop settles APERTURE_NS after the edge on either the old or the
// new input, at random, whenever the input changed within APERTURE_NS of that
// edge. Its late settling stays inside the cycle, so the second flop and the
// output keep zero-delay timing.
/* verilator lint_off ZERODLY */

module adcbe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam real APERTURE_NS = 0.15;

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] previous;
  realtime          changed_at;

  // input history
  initial begin
    latest = d;
    previous = d;
    changed_at = -1.0;
  end

  always @(d) begin
    if (d !== latest) begin
      previous = latest;
      latest = d;
      changed_at = $realtime;
    end
  end

  // first flop
  always @(posedge clk) begin : resolve
    realtime edge_at;
    logic [WIDTH-1:0] settled;
    edge_at = $realtime;
    settled = d;
    #(APERTURE_NS);
    if (changed_at >= edge_at - APERTURE_NS && changed_at <= edge_at + APERTURE_NS
        && $urandom_range(1) == 1)
      settled = (changed_at > edge_at) ? latest : previous;
    else if (changed_at > edge_at)
      settled = previous;
    first_stage <= settled;
  end

  // second flop
  always @(posedge clk)
    second_stage <= first_stage;

  assign q = second_stage;

endmodule
