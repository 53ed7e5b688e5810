// ============================================================================
// adcbe_link.sv         Configuration packet decoder and reply queue
// ============================================================================

module adcbe_link (
  input  logic        ck_div2,
  input  logic        core_rst,

  // Packet link
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // Register file
  output logic [15:0] reg_address,
  output logic        reg_write,
  output logic [23:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_readable,
  input  logic        reg_writable,

  // Lane coefficients through the arbiter (toggle handshake)
  output logic        coef_request,
  output logic        coef_write,
  output logic        coef_all_lanes,
  output logic [2:0]  coef_lane,
  output logic [4:0]  coef_address,
  output logic [15:0] coef_write_data,
  input  logic        coef_done,
  input  logic [15:0] coef_read_data,

  // Profile store
  output logic        band_store,
  output logic        band_load,
  output logic [3:0]  band_number,
  input  logic        band_done,
  input  logic [15:0] band_valid,

  // Estimator commands (toggle handshake)
  output logic        estimator_request,
  output logic [1:0]  estimator_command,
  input  logic        estimator_done,

  // Capture buffer
  output logic        capture_arm,
  input  logic        capture_running,
  input  logic        capture_done,
  output logic        capture_busy,
  output logic        capture_complete,
  output logic        capture_rd_req,
  output logic [10:0] capture_rd_addr,
  input  logic [31:0] capture_rd_data,
  input  logic        capture_rd_valid,

  output logic        resync_req
);

  // ------------------------------------------------------------------------
  // Opcodes and status codes
  // ------------------------------------------------------------------------

  localparam logic [3:0] OP_WRITE        = 4'h1;
  localparam logic [3:0] OP_READ         = 4'h2;
  localparam logic [3:0] OP_BAND_STORE   = 4'h3;
  localparam logic [3:0] OP_BAND_LOAD    = 4'h4;
  localparam logic [3:0] OP_CAPTURE_ARM  = 4'h5;
  localparam logic [3:0] OP_CAPTURE_READ = 4'h6;
  localparam logic [3:0] OP_ESTIMATOR    = 4'h7;
  localparam logic [3:0] OP_RESYNC       = 4'h8;

  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_OPCODE   = 3'd1;
  localparam logic [2:0] STATUS_ARGUMENT = 3'd2;
  localparam logic [2:0] STATUS_BUSY     = 3'd3;
  localparam logic [2:0] STATUS_EMPTY    = 3'd4;

  localparam logic [4:0] LANE_STATUS     = 5'd13;

  // ------------------------------------------------------------------------
  // Input queue
  // ------------------------------------------------------------------------

  // Two entries behind a registered ready: a word offered while ready is
  // high always finds a free entry.
  logic [31:0] in_entry_q [2];
  logic        in_write_ptr_q;
  logic        in_read_ptr_q;
  logic [1:0]  in_count_q;
  logic [1:0]  in_count_next;
  logic        in_push;
  logic        in_pop;
  logic [31:0] in_head;

  assign in_push       = cfg_in_valid && cfg_in_ready;
  assign in_count_next = in_count_q + 2'(in_push) - 2'(in_pop);
  assign in_head       = in_entry_q[in_read_ptr_q];

  always_ff @(posedge ck_div2) begin
    if (in_push) begin
      in_entry_q[in_write_ptr_q] <= cfg_in_data;
    end
  end

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      in_write_ptr_q <= 1'b0;
      in_read_ptr_q  <= 1'b0;
      in_count_q     <= 2'd0;
      cfg_in_ready   <= 1'b0;
    end else begin
      in_write_ptr_q <= in_write_ptr_q ^ in_push;
      in_read_ptr_q  <= in_read_ptr_q ^ in_pop;
      in_count_q     <= in_count_next;
      cfg_in_ready   <= (in_count_next != 2'd2);
    end
  end

  // ------------------------------------------------------------------------
  // Reply queue
  // ------------------------------------------------------------------------

  logic [31:0] out_entry_q [4];
  logic [1:0]  out_write_ptr_q;
  logic [1:0]  out_read_ptr_q;
  logic [2:0]  out_count_q;
  logic [2:0]  out_count_next;
  logic        out_push;
  logic        out_pop;
  logic [31:0] out_push_data;
  logic        out_room;

  assign out_pop        = cfg_out_valid && cfg_out_ready;
  assign out_count_next = out_count_q + 3'(out_push) - 3'(out_pop);
  assign out_room       = (out_count_q != 3'd4);
  assign cfg_out_data   = out_entry_q[out_read_ptr_q];

  always_ff @(posedge ck_div2) begin
    if (out_push) begin
      out_entry_q[out_write_ptr_q] <= out_push_data;
    end
  end

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      out_write_ptr_q <= 2'd0;
      out_read_ptr_q  <= 2'd0;
      out_count_q     <= 3'd0;
      cfg_out_valid   <= 1'b0;
    end else begin
      out_write_ptr_q <= out_write_ptr_q + 2'(out_push);
      out_read_ptr_q  <= out_read_ptr_q + 2'(out_pop);
      out_count_q     <= out_count_next;
      cfg_out_valid   <= (out_count_next != 3'd0);
    end
  end

  // ------------------------------------------------------------------------
  // Capture state
  // ------------------------------------------------------------------------

  // The capture raises capture_running a few cycles after the arm pulse, so
  // the link counts it as busy from the pulse on.
  logic capture_running_q;
  logic capture_done_q;
  logic arm_pending_q;

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      capture_running_q <= 1'b0;
      capture_done_q    <= 1'b0;
      arm_pending_q     <= 1'b0;
    end else begin
      capture_running_q <= capture_running;
      capture_done_q    <= capture_done;
      if (capture_arm) begin
        arm_pending_q <= 1'b1;
      end else if (capture_running_q) begin
        arm_pending_q <= 1'b0;
      end
    end
  end

  assign capture_busy     = capture_running_q || arm_pending_q;
  assign capture_complete = capture_done_q && !arm_pending_q;

  // ------------------------------------------------------------------------
  // Packet decode
  // ------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE,
    S_DATA,
    S_DECODE,
    S_COEF,
    S_BAND,
    S_ESTIMATOR,
    S_HEADER,
    S_VALUE,
    S_CAPTURE_REQUEST,
    S_CAPTURE_WAIT
  } state_t;

  typedef enum logic [3:0] {
    ACT_REPLY,
    ACT_REG_WRITE,
    ACT_REG_READ,
    ACT_COEF_WRITE,
    ACT_COEF_READ,
    ACT_STORE,
    ACT_LOAD,
    ACT_ARM,
    ACT_CAPTURE_READ,
    ACT_ESTIMATOR,
    ACT_RESYNC
  } action_t;

  state_t      state_q;
  logic [31:0] header_q;
  logic [23:0] data_q;
  logic [2:0]  status_q;
  logic [7:0]  count_q;
  logic [15:0] value_q;
  logic [10:0] capture_address_q;
  logic [7:0]  capture_left_q;

  logic [3:0]  opcode;
  logic [3:0]  band;
  logic [7:0]  count;
  logic [15:0] address;
  logic        lane_range;
  logic        broadcast_range;
  logic        lane_status;
  logic [16:0] capture_end;
  logic        capture_bad;
  action_t     action;
  logic [2:0]  decode_status;
  logic [7:0]  decode_count;

  assign opcode          = header_q[31:28];
  assign band            = header_q[27:24];
  assign count           = header_q[23:16];
  assign address         = header_q[15:0];
  assign lane_range      = (address[15:8] == 8'h00);
  assign broadcast_range = (address[15:5] == 11'h008);
  assign lane_status     = (address[4:0] == LANE_STATUS);
  assign capture_end     = {1'b0, address} + {9'd0, count};
  assign capture_bad     = (count == 8'd0) || (count > 8'd128) || (capture_end > 17'd2048);

  always_comb begin
    action        = ACT_REPLY;
    decode_status = STATUS_OK;
    decode_count  = 8'd0;
    case (opcode)
      OP_WRITE: begin
        if ((lane_range || broadcast_range) && !lane_status) begin
          action = ACT_COEF_WRITE;
        end else if (reg_writable) begin
          action = ACT_REG_WRITE;
        end else begin
          decode_status = STATUS_ARGUMENT;
        end
      end
      OP_READ: begin
        if (lane_range || broadcast_range) begin
          action       = ACT_COEF_READ;
          decode_count = 8'd1;
        end else if (reg_readable) begin
          action       = ACT_REG_READ;
          decode_count = 8'd1;
        end else begin
          decode_status = STATUS_ARGUMENT;
        end
      end
      OP_BAND_STORE: begin
        action = ACT_STORE;
      end
      OP_BAND_LOAD: begin
        if (band_valid[band]) begin
          action = ACT_LOAD;
        end else begin
          decode_status = STATUS_EMPTY;
        end
      end
      OP_CAPTURE_ARM: begin
        if (capture_busy) begin
          decode_status = STATUS_BUSY;
        end else begin
          action = ACT_ARM;
        end
      end
      OP_CAPTURE_READ: begin
        if (capture_bad) begin
          decode_status = STATUS_ARGUMENT;
        end else if (capture_busy) begin
          decode_status = STATUS_BUSY;
        end else begin
          action       = ACT_CAPTURE_READ;
          decode_count = count;
        end
      end
      OP_ESTIMATOR: begin
        if (address[1:0] == 2'd0) begin
          decode_status = STATUS_ARGUMENT;
        end else begin
          action = ACT_ESTIMATOR;
        end
      end
      OP_RESYNC: begin
        action = ACT_RESYNC;
      end
      default: begin
        decode_status = STATUS_OPCODE;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Register file access
  // ------------------------------------------------------------------------

  assign reg_address    = address;
  assign reg_write_data = data_q;
  assign reg_write      = (state_q == S_DECODE) && (action == ACT_REG_WRITE);

  // ------------------------------------------------------------------------
  // Packet execution
  // ------------------------------------------------------------------------

  always_comb begin
    in_pop = 1'b0;
    if ((state_q == S_IDLE) || (state_q == S_DATA)) begin
      in_pop = (in_count_q != 2'd0);
    end
  end

  always_comb begin
    out_push      = 1'b0;
    out_push_data = capture_rd_data;
    case (state_q)
      S_HEADER: begin
        out_push      = out_room;
        out_push_data = {opcode, 1'b0, status_q, count_q, address};
      end
      // Register values are stable here, the header still holds the address
      S_VALUE: begin
        out_push = out_room;
        if (lane_range || broadcast_range) begin
          out_push_data = {16'd0, value_q};
        end else begin
          out_push_data = reg_read_data;
        end
      end
      S_CAPTURE_WAIT: begin
        out_push      = capture_rd_valid;
        out_push_data = capture_rd_data;
      end
      default: begin
        out_push = 1'b0;
      end
    endcase
  end

  always_ff @(posedge ck_div2) begin
    if (core_rst) begin
      state_q           <= S_IDLE;
      header_q          <= 32'd0;
      data_q            <= 24'd0;
      status_q          <= STATUS_OK;
      count_q           <= 8'd0;
      value_q           <= 16'd0;
      capture_address_q <= 11'd0;
      capture_left_q    <= 8'd0;
      coef_request      <= 1'b0;
      coef_write        <= 1'b0;
      coef_all_lanes    <= 1'b0;
      coef_lane         <= 3'd0;
      coef_address      <= 5'd0;
      coef_write_data   <= 16'd0;
      band_store        <= 1'b0;
      band_load         <= 1'b0;
      band_number       <= 4'd0;
      estimator_request <= 1'b0;
      estimator_command <= 2'd0;
      capture_arm       <= 1'b0;
      capture_rd_req    <= 1'b0;
      capture_rd_addr   <= 11'd0;
      resync_req        <= 1'b0;
    end else begin
      band_store     <= 1'b0;
      band_load      <= 1'b0;
      capture_arm    <= 1'b0;
      capture_rd_req <= 1'b0;
      resync_req     <= 1'b0;

      case (state_q)
        S_IDLE: begin
          if (in_pop) begin
            header_q <= in_head;
            if (in_head[31:28] == OP_WRITE) begin
              state_q <= S_DATA;
            end else begin
              state_q <= S_DECODE;
            end
          end
        end

        S_DATA: begin
          if (in_pop) begin
            data_q  <= in_head[23:0];
            state_q <= S_DECODE;
          end
        end

        S_DECODE: begin
          status_q          <= decode_status;
          count_q           <= decode_count;
          capture_address_q <= address[10:0];
          capture_left_q    <= count;
          band_number       <= band;
          state_q           <= S_HEADER;
          case (action)
            ACT_COEF_WRITE,
            ACT_COEF_READ: begin
              coef_write      <= (action == ACT_COEF_WRITE);
              coef_all_lanes  <= broadcast_range;
              coef_lane       <= broadcast_range ? 3'd0 : address[7:5];
              coef_address    <= address[4:0];
              coef_write_data <= data_q[15:0];
              coef_request    <= !coef_request;
              state_q         <= S_COEF;
            end
            ACT_STORE: begin
              band_store <= 1'b1;
              state_q    <= S_BAND;
            end
            ACT_LOAD: begin
              band_load <= 1'b1;
              state_q   <= S_BAND;
            end
            ACT_ESTIMATOR: begin
              estimator_command <= address[1:0];
              estimator_request <= !estimator_request;
              state_q           <= S_ESTIMATOR;
            end
            ACT_ARM: begin
              capture_arm <= 1'b1;
            end
            ACT_RESYNC: begin
              resync_req <= 1'b1;
            end
            default: begin
              state_q <= S_HEADER;
            end
          endcase
        end

        S_COEF: begin
          if (coef_done == coef_request) begin
            value_q <= coef_read_data;
            state_q <= S_HEADER;
          end
        end

        S_BAND: begin
          if (band_done) begin
            state_q <= S_HEADER;
          end
        end

        S_ESTIMATOR: begin
          if (estimator_done == estimator_request) begin
            state_q <= S_HEADER;
          end
        end

        S_HEADER: begin
          if (out_room) begin
            if (count_q == 8'd0) begin
              state_q <= S_IDLE;
            end else if (opcode == OP_CAPTURE_READ) begin
              state_q <= S_CAPTURE_REQUEST;
            end else begin
              state_q <= S_VALUE;
            end
          end
        end

        S_VALUE: begin
          if (out_room) begin
            state_q <= S_IDLE;
          end
        end

        // One word in flight, requested only with room for its reply
        S_CAPTURE_REQUEST: begin
          if (out_room) begin
            capture_rd_req  <= 1'b1;
            capture_rd_addr <= capture_address_q;
            state_q         <= S_CAPTURE_WAIT;
          end
        end

        S_CAPTURE_WAIT: begin
          if (capture_rd_valid) begin
            capture_address_q <= capture_address_q + 11'd1;
            capture_left_q    <= capture_left_q - 8'd1;
            if (capture_left_q == 8'd1) begin
              state_q <= S_IDLE;
            end else begin
              state_q <= S_CAPTURE_REQUEST;
            end
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

endmodule
