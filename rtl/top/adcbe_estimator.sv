// ============================================================================
// adcbe_estimator.sv    Background offset, gain and skew estimator
// ============================================================================

module adcbe_estimator (
  input  logic         ck_core,
  input  logic         ck_div4,
  input  logic         core_rst,

  // Lane samples (ck_core)
  input  logic         frame_phase,
  input  logic [255:0] smp,
  input  logic [15:0]  smp_valid,

  // Commands from the link (ck_div2, toggle handshake)
  input  logic         command_request,
  input  logic [1:0]   command,
  output logic         command_done,
  output logic         running,
  output logic [15:0]  rounds,

  // Settings (ck_div2), taken at the start of each round
  input  logic [2:0]   update_enable,
  input  logic [3:0]   interval_log2,
  input  logic [3:0]   round_log2,
  input  logic [7:0]   offset_step,
  input  logic [7:0]   gain_step,
  input  logic [7:0]   skew_step,

  // Sign steps through the arbiter (toggle handshake)
  output logic         step_request,
  output logic [2:0]   step_lane,
  output logic [3:0]   step_address,
  output logic         step_down,
  output logic         step_unsigned,
  output logic [7:0]   step_size,
  input  logic         step_done
);

  localparam logic [1:0] CMD_START   = 2'd1;
  localparam logic [1:0] CMD_STOP    = 2'd2;
  localparam logic [1:0] CMD_RESTART = 2'd3;

  // Accumulator words: 0-31 per ring, 32-47 ring pairs
  localparam int         WORDS       = 48;

  typedef enum logic [2:0] {
    S_STOPPED,
    S_COLLECT,
    S_PASS,
    S_UPDATE,
    S_STEP
  } state_t;

  state_t state_q;

  // ------------------------------------------------------------------------
  // Frame capture
  // ------------------------------------------------------------------------

  logic         accept;
  logic         restart_q;
  logic         frame_ready;
  logic         frame_seen_q;
  logic [3:0]   round_interval_q;
  logic [527:0] samples;
  logic [32:0]  samples_valid;

  assign accept = (state_q == S_COLLECT);

  // One more register on the lane samples, so the gather at the lanes and
  // the sampler need not sit within one cycle of each other. The frame phase
  // is delayed with them.
  logic         frame_phase_q;
  logic [255:0] smp_q;
  logic [15:0]  smp_valid_q;

  always_ff @(posedge ck_core) begin
    frame_phase_q <= frame_phase;
    smp_q         <= smp;
    smp_valid_q   <= smp_valid;
  end

  adcbe_estimator_sampler u_sampler (
    .ck_core       (ck_core),
    .core_rst      (core_rst),
    .frame_phase   (frame_phase_q),
    .smp           (smp_q),
    .smp_valid     (smp_valid_q),
    .accept        (accept),
    .restart       (restart_q),
    .frame_taken   (frame_seen_q),
    .interval_log2 (round_interval_q),
    .frame_ready   (frame_ready),
    .samples       (samples),
    .samples_valid (samples_valid)
  );

  // ------------------------------------------------------------------------
  // Round settings and control
  // ------------------------------------------------------------------------

  logic [2:0]  round_enable_q;
  logic [3:0]  round_log2_q;
  logic [7:0]  round_offset_step_q;
  logic [7:0]  round_gain_step_q;
  logic [7:0]  round_skew_step_q;
  logic [11:0] frame_index_q;
  logic [11:0] round_last;
  logic        first_frame;
  logic        last_frame;
  logic [31:0] excluded_q;
  logic [5:0]  issue_q;
  logic        issue_active_q;
  logic        factor_valid_q;
  logic        product_valid_q;
  logic        operand_valid_q;
  logic        pair_valid_q;
  logic        pair_sum_valid_q;
  logic        pass_finished;
  logic [6:0]  update_index_q;
  logic        sweep_active_q;
  logic [3:0]  sweep_count_q;

  logic        command_pending;
  logic        begin_round;
  logic        stop_round;

  assign round_last      = 12'((13'd1 << round_log2_q) - 13'd1);
  assign first_frame     = (frame_index_q == 12'd0);
  assign last_frame      = (frame_index_q == round_last);
  assign command_pending = (command_request != command_done);

  // Start begins a round when stopped; restart discards the round in progress
  assign begin_round = command_pending
                       && (((command == CMD_START) && (state_q == S_STOPPED))
                           || ((command == CMD_RESTART) && (state_q != S_STOPPED)));
  assign stop_round  = command_pending && (command == CMD_STOP);

  assign running = (state_q != S_STOPPED);

  // Settings written during a round apply from the next one
  logic update_finished;
  logic new_round;

  assign update_finished = (state_q == S_UPDATE) && (update_index_q == 7'd96);
  assign new_round       = !stop_round && (begin_round || update_finished);

  always_ff @(posedge ck_div4) begin
    if (core_rst) begin
      round_enable_q      <= 3'd0;
      round_interval_q    <= 4'd7;
      round_log2_q        <= 4'd4;
      round_offset_step_q <= 8'd0;
      round_gain_step_q   <= 8'd0;
      round_skew_step_q   <= 8'd0;
    end else if (new_round) begin
      round_enable_q      <= update_enable;
      round_interval_q    <= interval_log2;
      round_log2_q        <= round_log2;
      round_offset_step_q <= offset_step;
      round_gain_step_q   <= gain_step;
      round_skew_step_q   <= skew_step;
    end
  end

  // ------------------------------------------------------------------------
  // Accumulator pass
  // ------------------------------------------------------------------------

  // Both macros read word i, add the new term and write it back. Macro 0
  // holds S2 (words 0-31) and C of rings 0-15, macro 1 holds S1 and C of
  // rings 16-31. Word i of both macros is handled in the same cycle. The
  // macro wrappers register every pin, so a read returns three cycles after
  // issue and a write lands one cycle after it leaves the sum stage. The
  // words of a pass are all different and the next pass starts long after,
  // so no read can meet a write still in flight.
  logic [15:0] ring_sample [33];

  for (genvar r = 0; r < 33; r++) begin : g_ring_sample
    assign ring_sample[r] = samples[16 * r +: 16];
  end

  // Operand select on ck_core
  // The samples are ck_core flops, and a path from them to ck_div4 has one
  // ck_core period. The 33-way select therefore runs on ck_core from a copy
  // of issue_q. issue_q is held for a whole ck_div4 period and the samples
  // for the whole pass, so the selected operands settle two ck_core cycles
  // after issue_q changes and are taken unchanged on the next ck_div4 edge.
  logic [5:0]         select_index_q;
  logic [4:0]         select_ring;
  logic [3:0]         select_pair_ring;
  logic               select_pair;
  logic signed [15:0] select0_a_q;
  logic signed [15:0] select0_b_q;
  logic signed [15:0] select1_a_q;
  logic signed [15:0] select1_b_q;

  assign select_ring      = select_index_q[4:0];
  assign select_pair_ring = select_index_q[3:0];
  assign select_pair      = select_index_q[5];

  always_ff @(posedge ck_core) begin
    select_index_q <= issue_q;
    select0_a_q    <= ring_sample[{1'b0, select_ring}];
    if (select_pair) begin
      select0_b_q <= ring_sample[{2'b00, select_pair_ring} + 6'd1];
      select1_a_q <= ring_sample[{2'b00, select_pair_ring} + 6'd16];
      select1_b_q <= ring_sample[{2'b00, select_pair_ring} + 6'd17];
    end else begin
      select0_b_q <= ring_sample[{1'b0, select_ring}];
      select1_a_q <= ring_sample[{1'b0, select_ring}];
      select1_b_q <= 16'sd1;
    end
  end

  // Stage 1: operands, macros addressed from issue_q
  logic signed [15:0] factor0_a_q;
  logic signed [15:0] factor0_b_q;
  logic signed [15:0] factor1_a_q;
  logic signed [15:0] factor1_b_q;
  logic [5:0]         factor_index_q;

  always_ff @(posedge ck_div4) begin
    factor0_a_q    <= select0_a_q;
    factor0_b_q    <= select0_b_q;
    factor1_a_q    <= select1_a_q;
    factor1_b_q    <= select1_b_q;
    factor_index_q <= issue_q;
  end

  // Stages 2 and 3: products, held until the read data is back
  logic signed [31:0] product0_q;
  logic signed [31:0] product1_q;
  logic [5:0]         product_index_q;
  logic signed [31:0] operand0_q;
  logic signed [31:0] operand1_q;
  logic [5:0]         operand_index_q;

  always_ff @(posedge ck_div4) begin
    product0_q      <= factor0_a_q * factor0_b_q;
    product1_q      <= factor1_a_q * factor1_b_q;
    product_index_q <= factor_index_q;
    operand0_q      <= product0_q;
    operand1_q      <= product1_q;
    operand_index_q <= product_index_q;
  end

  // Stage 4: sums, sent to the macros for write back
  logic [47:0]        read_data0;
  logic [47:0]        read_data1;
  logic signed [47:0] previous0;
  logic signed [47:0] previous1;
  logic signed [47:0] sum0_q;
  logic signed [47:0] sum1_q;
  logic               write_enable_q;
  logic [5:0]         write_index_q;

  assign previous0 = first_frame ? 48'sd0 : $signed(read_data0);
  assign previous1 = first_frame ? 48'sd0 : $signed(read_data1);

  always_ff @(posedge ck_div4) begin
    sum0_q        <= previous0 + 48'(operand0_q);
    sum1_q        <= previous1 + 48'(operand1_q);
    write_index_q <= operand_index_q;
  end

  // The skew sweep reads C_i from macro 0 and C_(31-i) from macro 1
  logic       sweep_read_q;
  logic [3:0] sweep_read_index_q;
  logic       ram_read_enable;
  logic [5:0] ram_read_address0;
  logic [5:0] ram_read_address1;

  assign ram_read_enable   = issue_active_q || sweep_active_q;
  assign ram_read_address0 = sweep_active_q ? {2'b10, sweep_count_q} : issue_q;
  assign ram_read_address1 = sweep_active_q ? {2'b10, ~sweep_count_q} : issue_q;

  adcbe_estimator_ram u_ram0 (
    .clk           (ck_div4),
    .rst           (core_rst),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address0),
    .read_data     (read_data0),
    .write_enable  (write_enable_q),
    .write_address (write_index_q),
    .write_data    (sum0_q)
  );

  adcbe_estimator_ram u_ram1 (
    .clk           (ck_div4),
    .rst           (core_rst),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address1),
    .read_data     (read_data1),
    .write_enable  (write_enable_q),
    .write_address (write_index_q),
    .write_data    (sum1_q)
  );

  // ------------------------------------------------------------------------
  // Sign decisions
  // ------------------------------------------------------------------------

  // Stage 5 subtracts S2 of ring 0 and stage 6 takes the sign, so no 48-bit
  // compare sits in one cycle with the adder. Only the last pass of a round
  // is used. The pair sums of the two macros are copied away from their
  // macros, added, and only then accumulated, because the macros are a die
  // apart and the synthesized adders are carry chains of about 55 ps a bit.
  logic signed [47:0] reference0_q;
  logic signed [48:0] difference0_q;
  logic signed [47:0] offset_sum_q;
  logic signed [47:0] pair_sum0_q;
  logic signed [47:0] pair_sum1_q;
  logic               pair_first_q;
  logic signed [48:0] pair_sum_q;
  logic               pair_sum_first_q;
  logic signed [52:0] pair_total_q;
  logic               sign_valid_q;
  logic [5:0]         sign_index_q;

  always_ff @(posedge ck_div4) begin
    difference0_q <= 49'(sum0_q) - 49'(reference0_q);
    offset_sum_q  <= sum1_q;
    sign_index_q  <= write_index_q;
    pair_sum0_q   <= sum0_q;
    pair_sum1_q   <= sum1_q;
    pair_first_q  <= (write_index_q == 6'd32);
    if (write_enable_q && (write_index_q == 6'd0)) begin
      reference0_q <= sum0_q;
    end
    pair_sum_q       <= 49'(pair_sum0_q) + 49'(pair_sum1_q);
    pair_sum_first_q <= pair_first_q;
    if (pair_sum_valid_q) begin
      if (pair_sum_first_q) begin
        pair_total_q <= 53'(pair_sum_q);
      end else begin
        pair_total_q <= pair_total_q + 53'(pair_sum_q);
      end
    end
  end

  logic [31:0] offset_up_q;
  logic [31:0] offset_down_q;
  logic [31:0] gain_up_q;
  logic [31:0] gain_down_q;
  logic [4:0]  sign_ring;
  logic        positive0;
  logic        negative0;
  logic        positive1;
  logic        negative1;

  assign sign_ring = sign_index_q[4:0];
  assign negative0 = difference0_q[48];
  assign positive0 = !difference0_q[48] && (difference0_q != 49'sd0);
  assign negative1 = offset_sum_q[47];
  assign positive1 = !offset_sum_q[47] && (offset_sum_q != 48'sd0);

  // Gains move against the power difference; ring 0 entries stay unused
  always_ff @(posedge ck_div4) begin
    if (sign_valid_q && !sign_index_q[5]) begin
      offset_up_q[sign_ring]   <= positive1;
      offset_down_q[sign_ring] <= negative1;
      gain_up_q[sign_ring]     <= negative0;
      gain_down_q[sign_ring]   <= positive0;
    end
  end

  // ------------------------------------------------------------------------
  // Skew sweep
  // ------------------------------------------------------------------------

  // With D_r = 32 C_r - T the balance 32 P_j - j T is the sum of D_r over
  // r < j, and also minus the sum over r >= j because the D_r add up to 0.
  // Rings 1-16 take the prefix of macro 0 (C_0 upwards) and rings 17-31 the
  // suffix of macro 1 (C_31 downwards), so 16 reads cover the round.
  logic               sweep_macro_q;
  logic [3:0]         sweep_macro_index_q;
  logic               sweep_data_q;
  logic               sweep_low_q;
  logic               sweep_high_q;
  logic [3:0]         sweep_data_index_q;
  logic signed [52:0] pair_total_low_q;
  logic signed [52:0] pair_total_high_q;
  logic signed [53:0] term_low_q;
  logic signed [53:0] term_high_q;
  logic               term_valid_q;
  logic               term_first_q;
  logic [3:0]         term_index_q;
  logic signed [57:0] balance_low_q;
  logic signed [57:0] balance_high_q;
  logic               balance_valid_q;
  logic [3:0]         balance_index_q;
  logic               skew_ready_q;
  logic [31:0]        skew_up_q;
  logic [31:0]        skew_down_q;
  logic [4:0]         low_ring;
  logic [4:0]         high_ring;

  assign low_ring  = {1'b0, balance_index_q} + 5'd1;
  assign high_ring = 5'd31 - {1'b0, balance_index_q};

  // T is final two cycles before the first sweep data, so each end of the
  // die takes its own copy of it and subtracts next to its macro. Each end
  // also has its own copy of the data strobe.
  always_ff @(posedge ck_div4) begin
    pair_total_low_q  <= pair_total_q;
    pair_total_high_q <= pair_total_q;
    if (sweep_low_q) begin
      term_low_q <= 54'($signed({read_data0, 5'd0})) - 54'(pair_total_low_q);
    end
    if (sweep_high_q) begin
      term_high_q <= 54'($signed({read_data1, 5'd0})) - 54'(pair_total_high_q);
    end
    term_index_q <= sweep_data_index_q;
    term_first_q <= (sweep_data_index_q == 4'd0);

    if (term_valid_q) begin
      if (term_first_q) begin
        balance_low_q  <= 58'(term_low_q);
        balance_high_q <= 58'(term_high_q);
      end else begin
        balance_low_q  <= balance_low_q + 58'(term_low_q);
        balance_high_q <= balance_high_q + 58'(term_high_q);
      end
    end
    balance_index_q <= term_index_q;

    // c_j steps against the sign of the balance, which the suffix sum carries negated
    if (balance_valid_q) begin
      skew_down_q[low_ring] <= !balance_low_q[57] && (balance_low_q != 58'sd0);
      skew_up_q[low_ring]   <= balance_low_q[57];
      if (balance_index_q != 4'd15) begin
        skew_down_q[high_ring] <= balance_high_q[57];
        skew_up_q[high_ring]   <= !balance_high_q[57] && (balance_high_q != 58'sd0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Step selection
  // ------------------------------------------------------------------------

  // Entries 0-31 offsets, 32-63 gains, 64-95 skews; ring 0 takes no gain or
  // skew step. One excluded ring skips every skew step of the round.
  logic [1:0] update_kind;
  logic [4:0] update_ring;
  logic       update_up;
  logic       update_down;
  logic       update_included;
  logic       update_allowed;
  logic [7:0] update_size;
  logic       update_issue;

  assign update_kind = update_index_q[6:5];
  assign update_ring = update_index_q[4:0];

  always_comb begin
    update_up       = offset_up_q[update_ring];
    update_down     = offset_down_q[update_ring];
    update_size     = round_offset_step_q;
    update_allowed  = round_enable_q[0];
    update_included = !excluded_q[update_ring];
    case (update_kind)
      2'd1: begin
        update_up       = gain_up_q[update_ring];
        update_down     = gain_down_q[update_ring];
        update_size     = round_gain_step_q;
        update_allowed  = round_enable_q[1] && (update_ring != 5'd0);
        update_included = !excluded_q[update_ring] && !excluded_q[0];
      end
      2'd2: begin
        update_up       = skew_up_q[update_ring];
        update_down     = skew_down_q[update_ring];
        update_size     = round_skew_step_q;
        update_allowed  = round_enable_q[2] && (update_ring != 5'd0);
        update_included = (excluded_q == 32'd0);
      end
      default: begin
      end
    endcase
  end

  assign update_issue = update_allowed && update_included && (update_size != 8'd0)
                        && (update_up || update_down);

  // Skew entries hold until the sweep has written every skew sign
  logic update_wait;

  assign update_wait = (update_kind == 2'd2) && !skew_ready_q;

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  assign pass_finished = sign_valid_q && (sign_index_q == 6'(WORDS - 1));

  always_ff @(posedge ck_div4) begin
    if (core_rst) begin
      state_q             <= S_STOPPED;
      command_done        <= 1'b0;
      restart_q           <= 1'b0;
      frame_seen_q        <= 1'b0;
      rounds              <= 16'd0;
      frame_index_q       <= 12'd0;
      excluded_q          <= 32'd0;
      issue_q             <= 6'd0;
      issue_active_q      <= 1'b0;
      factor_valid_q      <= 1'b0;
      product_valid_q     <= 1'b0;
      operand_valid_q     <= 1'b0;
      write_enable_q      <= 1'b0;
      sign_valid_q        <= 1'b0;
      pair_valid_q        <= 1'b0;
      pair_sum_valid_q    <= 1'b0;
      sweep_active_q      <= 1'b0;
      sweep_count_q       <= 4'd0;
      sweep_read_q        <= 1'b0;
      sweep_read_index_q  <= 4'd0;
      sweep_macro_q       <= 1'b0;
      sweep_macro_index_q <= 4'd0;
      sweep_data_q        <= 1'b0;
      sweep_low_q         <= 1'b0;
      sweep_high_q        <= 1'b0;
      sweep_data_index_q  <= 4'd0;
      term_valid_q        <= 1'b0;
      balance_valid_q     <= 1'b0;
      skew_ready_q        <= 1'b0;
      update_index_q      <= 7'd0;
      step_request        <= 1'b0;
      step_lane           <= 3'd0;
      step_address        <= 4'd0;
      step_down           <= 1'b0;
      step_unsigned       <= 1'b0;
      step_size           <= 8'd0;
    end else begin
      frame_seen_q     <= frame_ready;
      factor_valid_q   <= issue_active_q;
      product_valid_q  <= factor_valid_q;
      operand_valid_q  <= product_valid_q;
      write_enable_q   <= operand_valid_q;
      sign_valid_q     <= write_enable_q;
      pair_valid_q     <= write_enable_q && write_index_q[5];
      pair_sum_valid_q <= pair_valid_q;

      sweep_read_q        <= sweep_active_q;
      sweep_read_index_q  <= sweep_count_q;
      sweep_macro_q       <= sweep_read_q;
      sweep_macro_index_q <= sweep_read_index_q;
      sweep_data_q        <= sweep_macro_q;
      sweep_low_q         <= sweep_macro_q;
      sweep_high_q        <= sweep_macro_q;
      sweep_data_index_q  <= sweep_macro_index_q;
      term_valid_q       <= sweep_data_q;
      balance_valid_q    <= term_valid_q;
      if (sweep_active_q) begin
        sweep_count_q <= sweep_count_q + 4'd1;
        if (sweep_count_q == 4'd15) begin
          sweep_active_q <= 1'b0;
        end
      end
      if (balance_valid_q && (balance_index_q == 4'd15)) begin
        skew_ready_q <= 1'b1;
      end

      if (command_pending) begin
        command_done <= command_request;
      end

      if (stop_round || begin_round) begin
        issue_active_q   <= 1'b0;
        factor_valid_q   <= 1'b0;
        product_valid_q  <= 1'b0;
        operand_valid_q  <= 1'b0;
        write_enable_q   <= 1'b0;
        sign_valid_q     <= 1'b0;
        pair_valid_q     <= 1'b0;
        pair_sum_valid_q <= 1'b0;
        sweep_active_q   <= 1'b0;
        sweep_read_q     <= 1'b0;
        sweep_macro_q    <= 1'b0;
        sweep_data_q     <= 1'b0;
        sweep_low_q      <= 1'b0;
        sweep_high_q     <= 1'b0;
        term_valid_q     <= 1'b0;
        balance_valid_q  <= 1'b0;
        skew_ready_q     <= 1'b0;
      end

      if (stop_round) begin
        state_q <= S_STOPPED;
      end else if (begin_round) begin
        restart_q     <= !restart_q;
        frame_index_q <= 12'd0;
        state_q       <= S_COLLECT;
      end else begin
        case (state_q)
          S_COLLECT: begin
            if (frame_ready != frame_seen_q) begin
              if (first_frame) begin
                excluded_q <= ~samples_valid[31:0] | {31'd0, ~samples_valid[32]};
              end else begin
                excluded_q <= excluded_q | ~samples_valid[31:0] | {31'd0, ~samples_valid[32]};
              end
              issue_q        <= 6'd0;
              issue_active_q <= 1'b1;
              state_q        <= S_PASS;
            end
          end

          S_PASS: begin
            if (issue_active_q) begin
              issue_q <= issue_q + 6'd1;
              if (issue_q == 6'(WORDS - 1)) begin
                issue_active_q <= 1'b0;
              end
            end
            if (pass_finished) begin
              if (last_frame) begin
                update_index_q <= 7'd0;
                sweep_count_q  <= 4'd0;
                sweep_active_q <= 1'b1;
                skew_ready_q   <= 1'b0;
                state_q        <= S_UPDATE;
              end else begin
                frame_index_q <= frame_index_q + 12'd1;
                state_q       <= S_COLLECT;
              end
            end
          end

          S_UPDATE: begin
            if (update_finished) begin
              rounds        <= rounds + 16'd1;
              frame_index_q <= 12'd0;
              state_q       <= S_COLLECT;
            end else if (update_issue && !update_wait) begin
              if (step_done == step_request) begin
                step_request  <= !step_request;
                step_lane     <= update_ring[4:2];
                step_address  <= {update_kind, update_ring[1:0]};
                step_down     <= update_down;
                step_unsigned <= (update_kind == 2'd1);
                step_size     <= update_size;
                state_q       <= S_STEP;
              end
            end else if (!update_wait) begin
              update_index_q <= update_index_q + 7'd1;
            end
          end

          S_STEP: begin
            if (step_done == step_request) begin
              update_index_q <= update_index_q + 7'd1;
              state_q        <= S_UPDATE;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

endmodule
