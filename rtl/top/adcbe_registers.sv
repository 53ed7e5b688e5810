// ============================================================================
// adcbe_registers.sv    Identification, status and estimator registers
// ============================================================================

module adcbe_registers #(
  parameter int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD
) (
  input  logic        ck_div2,
  input  logic        core_rst,

  // Access from the packet decoder
  input  logic [15:0] address,
  input  logic        write,
  input  logic [23:0] write_data,
  output logic [31:0] read_data,
  output logic        readable,
  output logic        writable,

  // Status sources
  input  logic [7:0]  lane_locked,
  input  logic [7:0]  lane_guard,
  input  logic        capture_busy,
  input  logic        capture_complete,
  input  logic        estimator_running,
  input  logic [15:0] estimator_rounds,
  input  logic [15:0] band_valid,

  // Estimator settings
  output logic [2:0]  update_enable,
  output logic [3:0]  interval_log2,
  output logic [3:0]  round_log2,
  output logic [7:0]  offset_step,
  output logic [7:0]  gain_step,
  output logic [7:0]  skew_step
);

  import adcbe_pkg::SCAN_CHAINS;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID         = 16'h0200;
  localparam logic [15:0] ADDR_CONFIG     = 16'h0201;
  localparam logic [15:0] ADDR_STATUS     = 16'h0202;
  localparam logic [15:0] ADDR_EST_CTRL   = 16'h0210;
  localparam logic [15:0] ADDR_EST_STEP   = 16'h0211;
  localparam logic [15:0] ADDR_EST_ROUNDS = 16'h0212;
  localparam logic [15:0] ADDR_BAND_VALID = 16'h0220;

  localparam logic [31:0] ID_VALUE        = 32'hADCB_0001;
  localparam logic [31:0] CONFIG_VALUE    = {16'd0, 8'(SCAN_CHAINS), 8'(DIFF_TAPS)};

  // ------------------------------------------------------------------------
  // Status inputs
  // ------------------------------------------------------------------------

  logic [7:0] lane_locked_q;
  logic [7:0] lane_guard_q;

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      lane_locked_q <= 8'd0;
      lane_guard_q  <= 8'd0;
    end else begin
      lane_locked_q <= lane_locked;
      lane_guard_q  <= lane_guard;
    end
  end

  // ------------------------------------------------------------------------
  // Estimator settings
  // ------------------------------------------------------------------------

  logic [3:0] interval_written;
  logic [3:0] round_written;

  assign interval_written = write_data[11:8];
  assign round_written    = write_data[15:12];

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      update_enable <= 3'b111;
      interval_log2 <= 4'd7;
      round_log2    <= 4'd8;
      offset_step   <= 8'd1;
      gain_step     <= 8'd1;
      skew_step     <= 8'd1;
    end else if (write) begin
      if (address == ADDR_EST_CTRL) begin
        update_enable <= write_data[2:0];

        // Out-of-range exponents are stored clamped and read back clamped
        if (interval_written < 4'd7) begin
          interval_log2 <= 4'd7;
        end else begin
          interval_log2 <= interval_written;
        end

        if (round_written < 4'd4) begin
          round_log2 <= 4'd4;
        end else if (round_written > 4'd12) begin
          round_log2 <= 4'd12;
        end else begin
          round_log2 <= round_written;
        end
      end

      if (address == ADDR_EST_STEP) begin
        offset_step <= write_data[7:0];
        gain_step   <= write_data[15:8];
        skew_step   <= write_data[23:16];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read decode
  // ------------------------------------------------------------------------

  always_comb begin
    read_data = 32'd0;
    readable  = 1'b1;
    writable  = 1'b0;
    case (address)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CONFIG: begin
        read_data = CONFIG_VALUE;
      end
      ADDR_STATUS: begin
        read_data[7:0]  = lane_locked_q;
        read_data[15:8] = lane_guard_q;
        read_data[16]   = capture_busy;
        read_data[17]   = capture_complete;
        read_data[18]   = estimator_running;
      end
      ADDR_EST_CTRL: begin
        read_data[2:0]   = update_enable;
        read_data[11:8]  = interval_log2;
        read_data[15:12] = round_log2;
        writable         = 1'b1;
      end
      ADDR_EST_STEP: begin
        read_data[23:0] = {skew_step, gain_step, offset_step};
        writable        = 1'b1;
      end
      ADDR_EST_ROUNDS: begin
        read_data[15:0] = estimator_rounds;
      end
      ADDR_BAND_VALID: begin
        read_data[15:0] = band_valid;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

endmodule
