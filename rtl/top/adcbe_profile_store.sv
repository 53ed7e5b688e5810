// ============================================================================
// adcbe_profile_store.sv  Band store and load of lane coefficients
// ============================================================================

module adcbe_profile_store #(
  parameter int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD
) (
  input  logic        ck_div2,
  input  logic        core_rst,

  // Commands from the link
  input  logic        store,
  input  logic        load,
  input  logic [3:0]  band,
  output logic        done,
  output logic [15:0] band_valid,

  // Four-value accesses through the arbiter (toggle handshake), at lane
  // address 4 * host_quad
  output logic        host_hold,
  output logic        host_request,
  output logic        host_write,
  output logic        host_all_lanes,
  output logic [2:0]  host_lane,
  output logic [2:0]  host_quad,
  output logic [63:0] host_write_data,
  input  logic        host_done,
  input  logic [63:0] host_read_data
);

  // ------------------------------------------------------------------------
  // Band layout
  // ------------------------------------------------------------------------

  // Words 0-7 offsets, 8-15 gains, 16-23 skews (word 8g+L is lane L), then
  // the taps of lane 0, four a word.
  localparam int TAPS       = DIFF_TAPS / 2;
  localparam int BAND_WORDS = 24 + (TAPS + 3) / 4;

  if ((DIFF_TAPS < 6) || (DIFF_TAPS > 12) || (DIFF_TAPS % 2 != 0)) begin : g_taps_check
    $error("DIFF_TAPS must be even and from 6 to 12");
  end

  if (BAND_WORDS > 32) begin : g_capacity_check
    $error("a band does not fit its slot of 32 words");
  end

  // ------------------------------------------------------------------------
  // Macros, bands 0-7 and 8-15
  // ------------------------------------------------------------------------

  logic [1:0]  ram_enable_q;
  logic        ram_write_q;
  logic [7:0]  ram_address_q;
  logic [63:0] ram_write_data_q;
  logic [63:0] ram_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_ram
    adcbe_profile_ram u_profile_ram (
      .clk        (ck_div2),
      .rst        (core_rst),
      .enable     (ram_enable_q[m]),
      .write      (ram_write_q),
      .address    (ram_address_q),
      .write_data (ram_write_data_q),
      .read_data  (ram_read_data[m])
    );
  end

  // ------------------------------------------------------------------------
  // Word sequencer
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_IDLE,
    S_STORE_REQUEST,
    S_STORE_WAIT,
    S_LOAD_READ,
    S_LOAD_LATCH,
    S_LOAD_REQUEST,
    S_LOAD_WAIT,
    S_FINISH
  } state_t;

  state_t     state_q;
  logic [1:0] latch_wait_q;
  logic [3:0] band_q;
  logic [4:0] word_q;
  logic       last_word;
  logic [1:0] group;
  logic       tap_word;

  assign last_word = (word_q == 5'(BAND_WORDS - 1));
  assign group     = word_q[4:3];
  assign tap_word  = (group == 2'd3);

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      state_q          <= S_IDLE;
      latch_wait_q     <= 2'd0;
      band_q           <= 4'd0;
      word_q           <= 5'd0;
      band_valid       <= 16'd0;
      done             <= 1'b0;
      host_hold        <= 1'b0;
      host_request     <= 1'b0;
      host_write       <= 1'b0;
      host_all_lanes   <= 1'b0;
      host_lane        <= 3'd0;
      host_quad        <= 3'd0;
      host_write_data  <= 64'd0;
      ram_enable_q     <= 2'b00;
      ram_write_q      <= 1'b0;
      ram_address_q    <= 8'd0;
      ram_write_data_q <= 64'd0;
    end else begin
      done         <= 1'b0;
      ram_enable_q <= 2'b00;
      ram_write_q  <= 1'b0;

      // Address of the current word
      ram_address_q <= {band_q[2:0], word_q};
      host_lane     <= tap_word ? 3'd0 : word_q[2:0];
      if (tap_word) begin
        host_quad <= {1'b1, word_q[1:0]};
      end else begin
        host_quad <= {1'b0, group};
      end

      case (state_q)
        S_IDLE: begin
          band_q <= band;
          word_q <= 5'd0;
          if (store) begin
            host_hold  <= 1'b1;
            host_write <= 1'b0;
            state_q    <= S_STORE_REQUEST;
          end else if (load) begin
            host_hold  <= 1'b1;
            host_write <= 1'b1;
            state_q    <= S_LOAD_READ;
          end
        end

        S_STORE_REQUEST: begin
          host_all_lanes <= 1'b0;
          host_request   <= !host_request;
          state_q        <= S_STORE_WAIT;
        end

        S_STORE_WAIT: begin
          if (host_done == host_request) begin
            ram_enable_q[band_q[3]] <= 1'b1;
            ram_write_q             <= 1'b1;
            ram_write_data_q        <= host_read_data;
            word_q                  <= word_q + 5'd1;
            if (last_word) begin
              state_q <= S_FINISH;
            end else begin
              state_q <= S_STORE_REQUEST;
            end
          end
        end

        // The macro wrapper returns the word three cycles after the enable
        S_LOAD_READ: begin
          ram_enable_q[band_q[3]] <= 1'b1;
          latch_wait_q            <= 2'd2;
          state_q                 <= S_LOAD_LATCH;
        end

        S_LOAD_LATCH: begin
          latch_wait_q <= latch_wait_q - 2'd1;
          if (latch_wait_q == 2'd0) begin
            state_q <= S_LOAD_REQUEST;
          end
        end

        // Taps are written to all eight lanes
        S_LOAD_REQUEST: begin
          host_write_data <= ram_read_data[band_q[3]];
          host_all_lanes  <= tap_word;
          host_request    <= !host_request;
          state_q         <= S_LOAD_WAIT;
        end

        S_LOAD_WAIT: begin
          if (host_done == host_request) begin
            word_q <= word_q + 5'd1;
            if (last_word) begin
              state_q <= S_FINISH;
            end else begin
              state_q <= S_LOAD_READ;
            end
          end
        end

        S_FINISH: begin
          if (!host_write) begin
            band_valid[band_q] <= 1'b1;
          end
          host_hold <= 1'b0;
          done      <= 1'b1;
          state_q   <= S_IDLE;
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule
