// ============================================================================
// adcbe_clock_reset.sv  Core reset, div_sync and the top divider
// ============================================================================

module adcbe_clock_reset (
  input  logic       ck_core,
  input  logic       scan_mode,
  input  logic       rst_core_n,
  input  logic       frame_sync,
  input  logic       resync_req,
  output logic       ck_div2,
  output logic       ck_div4,
  output logic [1:0] phase,
  output logic       frame_phase,
  output logic [7:0] lane_core_rst,
  output logic [7:0] lane_div_sync,
  output logic       control_core_rst,
  output logic       datapath_core_rst
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic rst_sync_n;

  adcbe_sync u_rst_sync (
    .clk (ck_core),
    .d   (rst_core_n),
    .q   (rst_sync_n)
  );

  // The second of the two flops after the synchronizer is repeated for every
  // destination, so the lanes and the top leave reset on the same edge.
  logic       rst_hold_q;
  logic [7:0] lane_core_rst_q;
  logic       control_core_rst_q;
  logic       datapath_core_rst_q;

  always_ff @(posedge ck_core) begin
    rst_hold_q          <= !rst_sync_n;
    lane_core_rst_q     <= {8{rst_hold_q}};
    control_core_rst_q  <= rst_hold_q;
    datapath_core_rst_q <= rst_hold_q;
  end

  assign lane_core_rst     = lane_core_rst_q;
  assign control_core_rst  = control_core_rst_q;
  assign datapath_core_rst = datapath_core_rst_q;

  // --------------------------------------------------------------------------
  // div_sync requests
  // --------------------------------------------------------------------------

  logic rst_seen_q;
  logic resync_seen_q;
  logic rst_steady;
  logic resync_quiet;
  logic sync_event_q;
  logic sync_event_last_q;

  always_ff @(posedge ck_core) begin
    rst_seen_q    <= rst_hold_q;
    resync_seen_q <= resync_req;
  end

  assign rst_steady   = (rst_hold_q == rst_seen_q);
  assign resync_quiet = !resync_req || resync_seen_q;

  // An unknown condition takes the else branch and requests div_sync. At
  // power-up in four-state simulation the dividers therefore restart from a
  // known phase while the reset is still asserted, and the ck_div2 flops see it.
  always_ff @(posedge ck_core) begin
    if (rst_steady && resync_quiet) begin
      sync_event_q <= 1'b0;
    end else begin
      sync_event_q <= 1'b1;
    end
    sync_event_last_q <= sync_event_q;
  end

  // --------------------------------------------------------------------------
  // div_sync issue and distribution
  // --------------------------------------------------------------------------

  // Phase 0 follows eight cycles after the issuing cycle: two flops here and
  // six in the divider. The count is even, so div_sync is issued in a cycle
  // that starts on a reference edge (registered frame_sync low).
  logic       frame_sync_q;
  logic       frame_start;
  logic       div_sync_root_q;
  logic [7:0] lane_div_sync_q;
  logic       top_div_sync_q;

  assign frame_start = !frame_sync_q;

  always_ff @(posedge ck_core) begin
    frame_sync_q <= frame_sync;
    if ((sync_event_q || sync_event_last_q) && frame_start) begin
      div_sync_root_q <= 1'b1;
    end else begin
      div_sync_root_q <= 1'b0;
    end
    lane_div_sync_q <= {8{div_sync_root_q}};
    top_div_sync_q  <= div_sync_root_q;
  end

  assign lane_div_sync = lane_div_sync_q;

  // --------------------------------------------------------------------------
  // Top divider
  // --------------------------------------------------------------------------

  adcbe_divider #(
    .DIV4 (1)
  ) u_divider (
    .ck_core   (ck_core),
    .div_sync  (top_div_sync_q),
    .scan_mode (scan_mode),
    .ck_div2   (ck_div2),
    .ck_div4   (ck_div4),
    .phase     (phase)
  );

  // The gathered lane samples are one cycle behind smp_out, so frame_phase is
  // low in the cycle after ck_div2 phase 0.
  logic frame_phase_q;

  always_ff @(posedge ck_core) begin
    frame_phase_q <= phase[0];
  end

  assign frame_phase = frame_phase_q;

endmodule
