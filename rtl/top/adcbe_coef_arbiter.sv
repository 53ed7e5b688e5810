// ============================================================================
// adcbe_coef_arbiter.sv  Serialized access to the lane coefficient ports
// ============================================================================

module adcbe_coef_arbiter (
  input  logic         ck_core,
  input  logic         core_rst,

  // Register accesses from the link (ck_div2, toggle handshake)
  input  logic         link_request,
  input  logic         link_write,
  input  logic         link_all_lanes,
  input  logic [2:0]   link_lane,
  input  logic [4:0]   link_address,
  input  logic [15:0]  link_write_data,
  output logic         link_done,

  // Four-value accesses from the profile store (ck_div2, toggle handshake)
  input  logic         band_hold,
  input  logic         band_request,
  input  logic         band_write,
  input  logic         band_all_lanes,
  input  logic [2:0]   band_lane,
  input  logic [4:0]   band_address,
  input  logic [63:0]  band_write_data,
  output logic         band_done,

  // Sign steps from the estimator (ck_div4, toggle handshake)
  input  logic         step_request,
  input  logic [2:0]   step_lane,
  input  logic [4:0]   step_address,
  input  logic         step_down,
  input  logic         step_unsigned,
  input  logic [7:0]   step_size,
  output logic         step_done,

  // Values read, value i in [16i+15:16i]
  output logic [63:0]  read_word,

  // Lane ports
  output logic [7:0]   coef_we,
  output logic [7:0]   coef_re,
  output logic [4:0]   coef_addr,
  output logic [15:0]  coef_data,
  input  logic [127:0] coef_rdata
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_READ,
    S_WAIT,
    S_ADD,
    S_CLAMP,
    S_WRITE,
    S_FINISH
  } state_t;

  typedef enum logic [1:0] {
    SOURCE_LINK,
    SOURCE_BAND,
    SOURCE_STEP
  } source_t;

  state_t      state_q;
  source_t     source_q;
  logic [7:0]  lanes_q;
  logic [2:0]  lane_q;
  logic [4:0]  base_q;
  logic [1:0]  index_q;
  logic [1:0]  last_index;
  logic [15:0] value_q [4];
  logic        unsigned_q;
  logic [8:0]  delta_q;

  logic        link_pending;
  logic        band_pending;
  logic        step_pending;

  assign link_pending = (link_request != link_done);
  assign band_pending = (band_request != band_done);
  assign step_pending = (step_request != step_done) && !band_hold;

  assign read_word  = {value_q[3], value_q[2], value_q[1], value_q[0]};
  assign last_index = (source_q == SOURCE_BAND) ? 2'd3 : 2'd0;

  // ------------------------------------------------------------------------
  // Read return pipeline
  // ------------------------------------------------------------------------

  // coef_re is registered here, the lane registers coef_rdata on the next
  // edge, and the value is registered once more at the top before use.
  logic         issued_q;
  logic [1:0]   issued_index_q;
  logic         returned_q;
  logic [3:0]   returned_load_q;
  logic [1:0]   returned_index_q;
  logic         captured_q;
  logic [1:0]   captured_index_q;
  logic [127:0] rdata_q;
  logic [15:0]  rdata_lane;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      issued_q         <= 1'b0;
      issued_index_q   <= 2'd0;
      returned_q       <= 1'b0;
      returned_load_q  <= 4'd0;
      returned_index_q <= 2'd0;
      captured_q       <= 1'b0;
      captured_index_q <= 2'd0;
    end else begin
      issued_q         <= (state_q == S_READ);
      issued_index_q   <= index_q;
      returned_q       <= issued_q;
      returned_load_q  <= {4{issued_q}};
      returned_index_q <= issued_index_q;
      captured_q       <= returned_q;
      captured_index_q <= returned_index_q;
    end
  end

  // The read data of two lanes at a time takes its own copy of the strobe,
  // because the lanes' read data comes in along the whole band.
  always_ff @(posedge ck_core) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (returned_load_q[pair]) begin
        rdata_q[32 * pair +: 32] <= coef_rdata[32 * pair +: 32];
      end
    end
  end

  assign rdata_lane = rdata_q[16 * lane_q +: 16];

  // ------------------------------------------------------------------------
  // Sign step with saturation
  // ------------------------------------------------------------------------

  // The 18-bit sum and the clamp take a cycle each to fit ck_core.
  logic signed [17:0] step_current;
  logic signed [17:0] step_sum_q;
  logic [15:0]        step_result;

  assign step_current = unsigned_q ? $signed({2'b00, value_q[0]}) : $signed({{2{value_q[0][15]}}, value_q[0]});

  always_ff @(posedge ck_core) begin
    if (state_q == S_ADD) begin
      step_sum_q <= step_current + 18'($signed(delta_q));
    end
  end

  always_comb begin
    step_result = step_sum_q[15:0];
    if (unsigned_q) begin
      if (step_sum_q < 0) begin
        step_result = 16'h0000;
      end else if (step_sum_q > 18'sd65535) begin
        step_result = 16'hFFFF;
      end
    end else begin
      if (step_sum_q < -18'sd32768) begin
        step_result = 16'h8000;
      end else if (step_sum_q > 18'sd32767) begin
        step_result = 16'h7FFF;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Access sequencer
  // ------------------------------------------------------------------------

  // Link accesses come first, so a register write that meets an estimator
  // step on one coefficient is written before the step reads it back.
  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      state_q    <= S_IDLE;
      source_q   <= SOURCE_LINK;
      lanes_q    <= 8'd0;
      lane_q     <= 3'd0;
      base_q     <= 5'd0;
      index_q    <= 2'd0;
      unsigned_q <= 1'b0;
      delta_q    <= 9'd0;
      for (int i = 0; i < 4; i++) begin
        value_q[i] <= 16'd0;
      end
      link_done  <= 1'b0;
      band_done  <= 1'b0;
      step_done  <= 1'b0;
      coef_we    <= 8'd0;
      coef_re    <= 8'd0;
      coef_addr  <= 5'd0;
      coef_data  <= 16'd0;
    end else begin
      coef_we <= 8'd0;
      coef_re <= 8'd0;

      case (state_q)
        S_IDLE: begin
          index_q <= 2'd0;
          if (link_pending) begin
            source_q   <= SOURCE_LINK;
            lane_q     <= link_lane;
            base_q     <= link_address;
            value_q[0] <= link_write_data;
            if (link_write && link_all_lanes) begin
              lanes_q <= 8'hFF;
            end else begin
              lanes_q <= 8'd1 << link_lane;
            end
            if (link_write) begin
              state_q <= S_WRITE;
            end else begin
              state_q <= S_READ;
            end
          end else if (band_pending) begin
            source_q <= SOURCE_BAND;
            lane_q   <= band_lane;
            base_q   <= band_address;
            for (int i = 0; i < 4; i++) begin
              value_q[i] <= band_write_data[16 * i +: 16];
            end
            if (band_write && band_all_lanes) begin
              lanes_q <= 8'hFF;
            end else begin
              lanes_q <= 8'd1 << band_lane;
            end
            if (band_write) begin
              state_q <= S_WRITE;
            end else begin
              state_q <= S_READ;
            end
          end else if (step_pending) begin
            source_q   <= SOURCE_STEP;
            lane_q     <= step_lane;
            lanes_q    <= 8'd1 << step_lane;
            base_q     <= step_address;
            unsigned_q <= step_unsigned;
            if (step_down) begin
              delta_q <= -{1'b0, step_size};
            end else begin
              delta_q <= {1'b0, step_size};
            end
            state_q    <= S_READ;
          end
        end

        S_READ: begin
          coef_re   <= lanes_q;
          coef_addr <= base_q + 5'(index_q);
          index_q   <= index_q + 2'd1;
          if (index_q == last_index) begin
            state_q <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (captured_q && (captured_index_q == last_index)) begin
            index_q <= 2'd0;
            if (source_q == SOURCE_STEP) begin
              state_q <= S_ADD;
            end else begin
              state_q <= S_FINISH;
            end
          end
        end

        S_ADD: begin
          state_q <= S_CLAMP;
        end

        S_CLAMP: begin
          value_q[0] <= step_result;
          state_q    <= S_WRITE;
        end

        S_WRITE: begin
          coef_we   <= lanes_q;
          coef_addr <= base_q + 5'(index_q);
          coef_data <= value_q[index_q];
          index_q   <= index_q + 2'd1;
          if (index_q == last_index) begin
            state_q <= S_FINISH;
          end
        end

        S_FINISH: begin
          case (source_q)
            SOURCE_LINK: link_done <= link_request;
            SOURCE_BAND: band_done <= band_request;
            default:     step_done <= step_request;
          endcase
          state_q <= S_IDLE;
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase

      // Values return three cycles after their read, while reads still issue
      if (captured_q) begin
        value_q[captured_index_q] <= rdata_lane;
      end
    end
  end

endmodule
