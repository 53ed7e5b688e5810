// ============================================================================
// adcbe_divider.sv      Phase counter and divided clock gates
// ============================================================================

module adcbe_divider #(
  parameter bit DIV4 = 0
) (
  input  logic       ck_core,
  input  logic       div_sync,
  input  logic       scan_mode,
  output logic       ck_div2,
  output logic       ck_div4,
  output logic [1:0] phase
);

  // Phase counter
  // div_sync sampled on edge E leaves the gates shut for the edges E+1 to E+4
  // and restarts phase 0 on edge E+5, so a divided period only ever lengthens.
  // There is no reset: the counter free-runs and div_sync aligns it.
  logic [1:0] phase_q;
  logic [2:0] hold_q;

  always_ff @(posedge ck_core) begin
    if (div_sync) begin
      phase_q <= 2'd3;
      hold_q  <= 3'd4;
    end else begin
      phase_q <= phase_q + 2'd1;
      if (hold_q != 3'd0) begin
        hold_q <= hold_q - 3'd1;
      end
    end
  end

  assign phase = phase_q;

  // Gate enables
  logic enable_div2;

  assign enable_div2 = (hold_q == 3'd0) && phase_q[0];

  adcbe_clock_gate u_gate_div2 (
    .clk         (ck_core),
    .enable      (enable_div2),
    .test_enable (scan_mode),
    .gclk        (ck_div2)
  );

  if (DIV4) begin : g_div4
    logic enable_div4;

    assign enable_div4 = (hold_q == 3'd0) && (phase_q == 2'd3);

    adcbe_clock_gate u_gate_div4 (
      .clk         (ck_core),
      .enable      (enable_div4),
      .test_enable (scan_mode),
      .gclk        (ck_div4)
    );
  end else begin : g_no_div4
    assign ck_div4 = 1'b0;
  end

endmodule
