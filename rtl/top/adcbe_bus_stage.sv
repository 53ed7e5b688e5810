// ============================================================================
// adcbe_bus_stage.sv    One 384-bit through-bus register
// ============================================================================

module adcbe_bus_stage (
  input  logic         ck_tx,
  input  logic         tx_rst,
  input  logic [383:0] d,
  output logic [383:0] q
);

  logic [383:0] data_q;

  always_ff @(posedge ck_tx) begin
    if (tx_rst) begin
      data_q <= '0;
    end else begin
      data_q <= d;
    end
  end

  assign q = data_q;

endmodule
