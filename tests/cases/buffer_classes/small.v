// ============================================================================
// small.v               Synthesized netlist of the small top
// ============================================================================

module small(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R \u_output_stage.q_reg  (
    .CLK(clk),
    .D(d),
    .QN(n1)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(n1),
    .Y(q)
  );
endmodule
