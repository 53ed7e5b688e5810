// ============================================================================
// adcbe_capture.sv      Capture buffer of 256 cycles of lane samples
// ============================================================================

module adcbe_capture (
  input  logic         ck_core,
  input  logic         ck_div2,
  input  logic         core_rst,
  input  logic         phase,
  input  logic [255:0] smp,
  input  logic         capture_arm,
  output logic         capture_running,
  output logic         capture_done,
  input  logic         capture_rd_req,
  input  logic [10:0]  capture_rd_addr,
  output logic [31:0]  capture_rd_data,
  output logic         capture_rd_valid
);

  // --------------------------------------------------------------------------
  // Arm and run
  // --------------------------------------------------------------------------

  // smp is one cycle behind the lane outputs, so a run that starts after a
  // cycle with phase 0 stores rings 4L and 4L+1 of a frame at address 0.
  logic       arm_seen_q;
  logic       arm_strobe;
  logic       pending_q;
  logic       run_q;
  logic [7:0] count_q;
  logic       running_q;
  logic       done_q;
  logic       last_write;

  assign arm_strobe = capture_arm && !arm_seen_q && !running_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      arm_seen_q <= 1'b0;
      pending_q  <= 1'b0;
      run_q      <= 1'b0;
      count_q    <= 8'd0;
      running_q  <= 1'b0;
      done_q     <= 1'b0;
    end else begin
      arm_seen_q <= capture_arm;
      if (arm_strobe) begin
        pending_q <= 1'b1;
        running_q <= 1'b1;
        done_q    <= 1'b0;
      end
      if (pending_q && !phase) begin
        pending_q <= 1'b0;
        run_q     <= 1'b1;
        count_q   <= 8'd0;
      end else if (run_q) begin
        count_q <= count_q + 8'd1;
        if (count_q == 8'd255) begin
          run_q <= 1'b0;
        end
      end
      if (last_write) begin
        running_q <= 1'b0;
        done_q    <= 1'b1;
      end
    end
  end

  assign capture_running = running_q;
  assign capture_done    = done_q;

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // A request is taken on ck_div2 and handed to ck_core as a toggle. This
  // gives exactly one macro read for every request, also while a resync
  // stretches a ck_div2 period.
  logic        request_toggle_q;
  logic [10:0] request_addr_q;
  logic        request_seen_q;
  logic        read_strobe;

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      request_toggle_q <= 1'b0;
    end else if (capture_rd_req) begin
      request_toggle_q <= !request_toggle_q;
    end
    if (capture_rd_req) begin
      request_addr_q <= capture_rd_addr;
    end
  end

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_toggle_q;
    end
  end

  assign read_strobe = (request_toggle_q != request_seen_q) && !run_q;

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  // Readout word i holds rings 2(i%16) and 2(i%16)+1 of frame i/16. Bit 3
  // selects the macro, {i[10:4], i[0]} is the address and bits 2:1 the lane.
  logic         write_q;
  logic [7:0]   write_addr_q;
  logic         west_ce_q;
  logic         west_we_q;
  logic [7:0]   west_addr_q;
  logic [127:0] west_wdata_q;
  logic         east_ce_q;
  logic         east_we_q;
  logic [7:0]   east_addr_q;
  logic [127:0] east_wdata_q;
  logic [7:0]   read_addr;
  logic         read_east;

  assign read_addr = {request_addr_q[10:4], request_addr_q[0]};
  assign read_east = request_addr_q[3];

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      write_q   <= 1'b0;
      west_ce_q <= 1'b0;
      west_we_q <= 1'b0;
      east_ce_q <= 1'b0;
      east_we_q <= 1'b0;
    end else begin
      write_q   <= run_q;
      west_ce_q <= run_q || (read_strobe && !read_east);
      west_we_q <= run_q;
      east_ce_q <= run_q || (read_strobe && read_east);
      east_we_q <= run_q;
    end
  end

  always_ff @(posedge ck_core) begin
    write_addr_q <= count_q;
    west_wdata_q <= smp[127:0];
    east_wdata_q <= smp[255:128];
    if (run_q) begin
      west_addr_q <= count_q;
      east_addr_q <= count_q;
    end else begin
      west_addr_q <= read_addr;
      east_addr_q <= read_addr;
    end
  end

  assign last_write = write_q && (write_addr_q == 8'd255);

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [127:0] west_rdata;
  logic [127:0] east_rdata;

  adcbe_capture_ram u_capture_west (
    .clk   (ck_core),
    .rst   (core_rst),
    .ce    (west_ce_q),
    .we    (west_we_q),
    .addr  (west_addr_q),
    .wdata (west_wdata_q),
    .rdata (west_rdata)
  );

  adcbe_capture_ram u_capture_east (
    .clk   (ck_core),
    .rst   (core_rst),
    .ce    (east_ce_q),
    .we    (east_we_q),
    .addr  (east_addr_q),
    .wdata (east_wdata_q),
    .rdata (east_rdata)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The wrappers return a word three cycles after the macro port register.
  // Each macro's word is narrowed to its 32-bit slot beside that macro before
  // the two meet, so no cycle carries a macro word across the die.
  localparam int READ_STAGES = 5;

  logic [READ_STAGES-1:0] read_stage_q;
  logic [2:0]             read_slot_q [READ_STAGES];
  logic [31:0]            west_word_q;
  logic [31:0]            east_word_q;
  logic [31:0]            word_q;
  logic                   word_toggle_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      read_stage_q  <= '0;
      word_toggle_q <= 1'b0;
    end else begin
      read_stage_q <= {read_stage_q[READ_STAGES-2:0], read_strobe};
      if (read_stage_q[READ_STAGES-1]) begin
        word_toggle_q <= !word_toggle_q;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    read_slot_q[0] <= request_addr_q[3:1];
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      read_slot_q[stage] <= read_slot_q[stage-1];
    end
  end

  // Each end takes its own copies of the load enable and slot a cycle ahead,
  // one for each byte of its word, so that no single flop steers registers
  // at both ends of the die or a whole word bank.
  logic [3:0]      west_load_q;
  logic [3:0]      east_load_q;
  logic [3:0][1:0] west_slot_q;
  logic [3:0][1:0] east_slot_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      west_load_q <= '0;
      east_load_q <= '0;
    end else begin
      west_load_q <= {4{read_stage_q[READ_STAGES-3]}};
      east_load_q <= {4{read_stage_q[READ_STAGES-3]}};
    end
    west_slot_q <= {4{read_slot_q[READ_STAGES-3][1:0]}};
    east_slot_q <= {4{read_slot_q[READ_STAGES-3][1:0]}};
  end

  always_ff @(posedge ck_core) begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (west_load_q[byte_index]) begin
        west_word_q[8 * byte_index +: 8] <=
          west_rdata[32 * west_slot_q[byte_index] + 8 * byte_index +: 8];
      end
      if (east_load_q[byte_index]) begin
        east_word_q[8 * byte_index +: 8] <=
          east_rdata[32 * east_slot_q[byte_index] + 8 * byte_index +: 8];
      end
    end
    if (read_stage_q[READ_STAGES-1]) begin
      word_q <= read_slot_q[READ_STAGES-1][2] ? east_word_q : west_word_q;
    end
  end

  // Back to ck_div2: one valid cycle for every word read
  logic        word_seen_q;
  logic        rd_valid_q;
  logic [31:0] rd_data_q;

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      word_seen_q <= 1'b0;
      rd_valid_q  <= 1'b0;
      rd_data_q   <= 32'd0;
    end else begin
      word_seen_q <= word_toggle_q;
      rd_valid_q  <= (word_toggle_q != word_seen_q);
      if (word_toggle_q != word_seen_q) begin
        rd_data_q <= word_q;
      end
    end
  end

  assign capture_rd_data  = rd_data_q;
  assign capture_rd_valid = rd_valid_q;

endmodule
