// ============================================================================
// adcbe_through_bus.sv  Two-stage transmit bus pipeline on ck_tx
// ============================================================================

module adcbe_through_bus (
  input  logic         ck_tx,
  input  logic         rst_tx_n,
  input  logic [383:0] tx_in_data,
  output logic [383:0] tx_out_data
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst_sync_n;

  adcbe_sync u_rst_sync (
    .clk (ck_tx),
    .d   (rst_tx_n),
    .q   (rst_sync_n)
  );

  // The second flop after the synchronizer is repeated at each end of the bus
  logic rst_hold_q;
  logic west_rst_q;
  logic east_rst_q;

  always_ff @(posedge ck_tx) begin
    rst_hold_q <= !rst_sync_n;
    west_rst_q <= rst_hold_q;
    east_rst_q <= rst_hold_q;
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  logic [383:0] west_data;

  adcbe_bus_stage u_stage_west (
    .ck_tx  (ck_tx),
    .tx_rst (west_rst_q),
    .d      (tx_in_data),
    .q      (west_data)
  );

  adcbe_bus_stage u_stage_east (
    .ck_tx  (ck_tx),
    .tx_rst (east_rst_q),
    .d      (west_data),
    .q      (tx_out_data)
  );

endmodule
