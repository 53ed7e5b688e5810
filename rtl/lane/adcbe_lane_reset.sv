// ============================================================================
// adcbe_lane_reset.sv   Slice reset synchronizers and resync window
// ============================================================================

module adcbe_lane_reset (
  input  logic ck_smp,
  input  logic ck_core,
  input  logic core_rst,
  input  logic smp_rst_n,
  input  logic div_sync,
  output logic smp_rst,
  output logic slice_rst,
  output logic restart
);

  // --------------------------------------------------------------------------
  // Slice reset in ck_smp
  // --------------------------------------------------------------------------

  logic       smp_rst_sync;
  logic [1:0] smp_rst_q;

  adcbe_sync u_smp_rst_sync (
    .clk (ck_smp),
    .d   (~smp_rst_n),
    .q   (smp_rst_sync)
  );

  always_ff @(posedge ck_smp) begin
    smp_rst_q <= {smp_rst_q[0], smp_rst_sync};
  end

  assign smp_rst = smp_rst_q[1];

  // --------------------------------------------------------------------------
  // Slice reset in ck_core
  // --------------------------------------------------------------------------

  logic       slice_rst_sync;
  logic [1:0] slice_rst_q;

  adcbe_sync u_slice_rst_sync (
    .clk (ck_core),
    .d   (~smp_rst_n),
    .q   (slice_rst_sync)
  );

  always_ff @(posedge ck_core) begin
    slice_rst_q <= {slice_rst_q[0], slice_rst_sync};
  end

  assign slice_rst = slice_rst_q[1];

  // --------------------------------------------------------------------------
  // Resync window
  // --------------------------------------------------------------------------

  // High in the four cycles after the edge that takes div_sync. The
  // serializer would repeat the held frame in them, and the first ck_div2
  // edge after the suppressed pulses sees the last of them.
  logic       div_sync_q;
  logic [2:0] restart_count_q;

  always_ff @(posedge ck_core) begin
    div_sync_q <= div_sync;
  end

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      restart_count_q <= 3'd0;
    end else if (div_sync_q) begin
      restart_count_q <= 3'd4;
    end else if (restart_count_q != 3'd0) begin
      restart_count_q <= restart_count_q - 3'd1;
    end
  end

  assign restart = restart_count_q != 3'd0;

endmodule
