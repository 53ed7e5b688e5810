// ============================================================================
// adcbe_lane_buffer.sv  Elastic buffer between slice and lane
// ============================================================================

module adcbe_lane_buffer (
  input  logic        ck_smp,
  input  logic        smp_rst,
  input  logic [51:0] ring_data,
  output logic [2:0]  write_gray,
  output logic        write_toggle,

  input  logic        ck_div2,
  input  logic        core_rst,
  input  logic        restart,
  input  logic [2:0]  read_entry,
  input  logic        read_valid,
  output logic [51:0] step,
  output logic        frame_valid,
  output logic        prev_valid
);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [51:0] input_q;
  logic [51:0] entry_q [8];
  logic [2:0]  write_count_q;
  logic [2:0]  write_gray_q;
  logic        toggle_q;
  logic [2:0]  next_entry;

  // The Gray pointer runs one entry ahead of write_count_q, so a sample taken
  // on frame m's reference edge names the entry that frame m will occupy.
  assign next_entry = write_count_q + 3'd2;

  always_ff @(posedge ck_smp) begin
    if (smp_rst) begin
      input_q       <= '0;
      write_count_q <= 3'd0;
      write_gray_q  <= 3'b001;
      toggle_q      <= 1'b0;
    end else begin
      input_q       <= ring_data;
      write_count_q <= write_count_q + 3'd1;
      write_gray_q  <= next_entry ^ (next_entry >> 1);
      toggle_q      <= ~toggle_q;
    end
  end

  always_ff @(posedge ck_smp) begin
    entry_q[write_count_q] <= input_q;
  end

  assign write_gray   = write_gray_q;
  assign write_toggle = toggle_q;

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [51:0] read_word;
  logic [51:0] frame_q;
  logic [51:0] step_q;
  logic        frame_valid_q;
  logic        prev_valid_q;

  // Entries are read at least 2 ns after they were written, so the path
  // from ck_smp through the read mux and the subtractors is static when
  // ck_div2 samples it.
  assign read_word = entry_q[read_entry];

  always_ff @(posedge ck_div2) begin
    frame_q <= read_word;
    for (int j = 0; j < 4; j++) begin
      step_q[13*j +: 13] <= read_word[13*j +: 13] - frame_q[13*j +: 13];
    end
  end

  // The first ck_div2 edge after a resync loads a frame read from the entry
  // chosen before the suppressed pulses. Its valid bit still comes from the
  // old lock, so it is cleared with the restart that this edge sees.
  always_ff @(posedge ck_div2) begin
    if (core_rst || restart) begin
      frame_valid_q <= 1'b0;
      prev_valid_q  <= 1'b0;
    end else begin
      frame_valid_q <= read_valid;
      prev_valid_q  <= frame_valid_q;
    end
  end

  assign step        = step_q;
  assign frame_valid = frame_valid_q;
  assign prev_valid  = prev_valid_q;

endmodule
