// ============================================================================
// adcbe_lane_lock.sv    Write pointer sampling and lane lock
// ============================================================================

module adcbe_lane_lock (
  input  logic       ck_div2,
  input  logic       ck_core,
  input  logic       core_rst,
  input  logic       restart,
  input  logic       slice_rst,
  input  logic       phase_odd,
  input  logic [2:0] write_gray,
  input  logic       write_toggle,
  input  logic [2:0] frame_offset,
  output logic [2:0] read_entry,
  output logic       read_valid,
  output logic       locked,
  output logic       guard,
  output logic       second_half
);

  // --------------------------------------------------------------------------
  // Pointer sample
  // --------------------------------------------------------------------------

  logic [2:0] pointer_gray;
  logic [2:0] pointer;
  logic [2:0] read_count_q;
  logic [2:0] candidate;

  adcbe_sync #(
    .WIDTH (3)
  ) u_pointer_sync (
    .clk (ck_div2),
    .d   (write_gray),
    .q   (pointer_gray)
  );

  assign pointer[2] = pointer_gray[2];
  assign pointer[1] = pointer_gray[2] ^ pointer_gray[1];
  assign pointer[0] = pointer_gray[2] ^ pointer_gray[1] ^ pointer_gray[0];

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      read_count_q <= 3'd0;
    end else begin
      read_count_q <= read_count_q + 3'd1;
    end
  end

  assign candidate = pointer - read_count_q;

  // --------------------------------------------------------------------------
  // Lock
  // --------------------------------------------------------------------------

  logic [2:0] base_q;
  logic [3:0] match_count_q;
  logic       locked_q;
  logic       guard_q;

  // restart is seen by exactly one ck_div2 edge, the first after div_sync.
  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      locked_q      <= 1'b0;
      match_count_q <= 4'd0;
    end else if (restart || slice_rst) begin
      locked_q      <= 1'b0;
      match_count_q <= 4'd0;
    end else if (!locked_q) begin
      if (match_count_q == 4'd0 || candidate != base_q) begin
        base_q        <= candidate;
        match_count_q <= 4'd1;
      end else if (match_count_q == 4'd15) begin
        locked_q <= 1'b1;
      end else begin
        match_count_q <= match_count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      guard_q <= 1'b0;
    end else if (restart) begin
      guard_q <= 1'b0;
    end else if (locked_q && candidate != base_q) begin
      guard_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  logic [2:0] read_entry_q;
  logic       read_valid_q;

  always_ff @(posedge ck_div2) begin
    read_entry_q <= base_q + read_count_q + frame_offset;
  end

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= locked_q && !slice_rst && !restart;
    end
  end

  assign read_entry = read_entry_q;
  assign read_valid = read_valid_q;

  // --------------------------------------------------------------------------
  // Status in ck_core
  // --------------------------------------------------------------------------

  logic locked_core_q;
  logic guard_core_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      locked_core_q <= 1'b0;
      guard_core_q  <= 1'b0;
    end else begin
      locked_core_q <= locked_q;
      guard_core_q  <= guard_q;
    end
  end

  assign locked = locked_core_q;
  assign guard  = guard_core_q;

  // --------------------------------------------------------------------------
  // Half of the ck_div2 period holding the ck_smp edges
  // --------------------------------------------------------------------------

  logic       toggle_sync;
  logic       toggle_prev_q;
  logic       measured_second;
  logic [3:0] disagree_count_q;
  logic       second_half_q;

  adcbe_sync u_toggle_sync (
    .clk (ck_core),
    .d   (write_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge ck_core) begin
    toggle_prev_q <= toggle_sync;
  end

  // In a phase 0 cycle toggle_prev_q holds the sample of the previous
  // reference edge and toggle_sync the sample of the mid-period edge.
  assign measured_second = toggle_sync == toggle_prev_q;

  // The status bit follows a new measurement after 16 periods in a row.
  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      disagree_count_q <= 4'd0;
      second_half_q    <= 1'b0;
    end else if (!phase_odd) begin
      if (measured_second == second_half_q) begin
        disagree_count_q <= 4'd0;
      end else if (disagree_count_q == 4'd15) begin
        disagree_count_q <= 4'd0;
        second_half_q    <= measured_second;
      end else begin
        disagree_count_q <= disagree_count_q + 4'd1;
      end
    end
  end

  assign second_half = second_half_q;

endmodule
