// =============================================================================
// adcbe_tb.sv           Self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

// Delays are computed from the ck_core period, never zero.
/* verilator lint_off ZERODLY */

module adcbe_tb;

  // ===========================================================================
  // Design ports
  // ===========================================================================

  logic           ck_core;
  logic           frame_sync;
  logic           rst_core_n;
  logic           ck_smp [8];
  logic [51:0]    slice_data [8];
  logic           rst_smp_n [8];
  logic [255:0]   out_data;
  logic           out_valid;
  logic           ck_div2_out;
  logic [31:0]    cfg_in_data;
  logic           cfg_in_valid;
  logic           cfg_in_ready;
  logic [31:0]    cfg_out_data;
  logic           cfg_out_valid;
  logic           cfg_out_ready;
  logic           ck_tx;
  logic           rst_tx_n;
  logic [383:0]   tx_in_data;
  logic [383:0]   tx_out_data;
  logic           scan_clk;
  logic           scan_en;
  logic           scan_mode;
  logic [57:0]    scan_in;
  logic [57:0]    scan_out;

  adcbe dut (
    .ck_core       (ck_core),
    .frame_sync    (frame_sync),
    .rst_core_n    (rst_core_n),
    .ck_smp0       (ck_smp[0]),
    .ck_smp1       (ck_smp[1]),
    .ck_smp2       (ck_smp[2]),
    .ck_smp3       (ck_smp[3]),
    .ck_smp4       (ck_smp[4]),
    .ck_smp5       (ck_smp[5]),
    .ck_smp6       (ck_smp[6]),
    .ck_smp7       (ck_smp[7]),
    .slice0_data   (slice_data[0]),
    .slice1_data   (slice_data[1]),
    .slice2_data   (slice_data[2]),
    .slice3_data   (slice_data[3]),
    .slice4_data   (slice_data[4]),
    .slice5_data   (slice_data[5]),
    .slice6_data   (slice_data[6]),
    .slice7_data   (slice_data[7]),
    .rst_smp0_n    (rst_smp_n[0]),
    .rst_smp1_n    (rst_smp_n[1]),
    .rst_smp2_n    (rst_smp_n[2]),
    .rst_smp3_n    (rst_smp_n[3]),
    .rst_smp4_n    (rst_smp_n[4]),
    .rst_smp5_n    (rst_smp_n[5]),
    .rst_smp6_n    (rst_smp_n[6]),
    .rst_smp7_n    (rst_smp_n[7]),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .ck_div2_out   (ck_div2_out),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .ck_tx         (ck_tx),
    .rst_tx_n      (rst_tx_n),
    .tx_in_data    (tx_in_data),
    .tx_out_data   (tx_out_data),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  MAX_FRAMES      = 4096;
  localparam int  MAX_COEFS       = 2048;
  localparam int  MAX_MESSAGES    = 20;
  localparam int  ABORT_ERRORS    = 40;
  localparam int  LATENCY_MAX     = 28;
  localparam int  LAT_MIN         = 2;
  localparam int  LAT_CANDIDATES  = 31;
  localparam int  ACQUIRE_LIMIT   = 400;
  localparam int  REPLY_TIMEOUT   = 40000;
  localparam int  CAPTURE_WORDS   = 2048;
  localparam real GUARD_NS        = 0.2;
  localparam real JITTER_NS       = 0.18;
  localparam real SLICE_HOLD_NS   = 0.1;
  localparam real TX_PERIOD_NS    = 1.0;
  localparam real TX_OFFSET_NS    = 0.37;
  localparam real DIV2_SLACK_NS   = 0.001;
  localparam real HALF_FIRST      = 0.64;
  localparam real HALF_SECOND     = 1.38;
  localparam int  MOVE_FOREVER    = 1 << 30;
  localparam int  STOP_DELAY      = 240;

  localparam int  HALFBAND [15] = '{-554, 0, 1323, 0, -2976, 0, 10256, 16384,
                                    10256, 0, -2976, 0, 1323, 0, -554};
  // maximally flat differentiator taps h_1 to h_K at reset, one row a K of 3 to 6
  localparam logic [15:0] TAP_RESET [4][6] = '{
    '{16'h3000, 16'hF666, 16'h0111, 16'h0000, 16'h0000, 16'h0000},
    '{16'h3333, 16'hF333, 16'h0270, 16'hFFC5, 16'h0000, 16'h0000},
    '{16'h3555, 16'hF0C3, 16'h03CF, 16'hFF5D, 16'h000D, 16'h0000},
    '{16'h36DB, 16'hEEDB, 16'h0514, 16'hFEDB, 16'h002B, 16'hFFFD}};

  localparam int  OP_WRITE        = 1;
  localparam int  OP_READ         = 2;
  localparam int  OP_BAND_STORE   = 3;
  localparam int  OP_BAND_LOAD    = 4;
  localparam int  OP_CAPTURE_ARM  = 5;
  localparam int  OP_CAPTURE_READ = 6;
  localparam int  OP_ESTIMATOR    = 7;
  localparam int  OP_RESYNC       = 8;

  localparam int  ST_OK           = 0;
  localparam int  ST_OPCODE       = 1;
  localparam int  ST_ADDRESS      = 2;
  localparam int  ST_BUSY         = 3;
  localparam int  ST_EMPTY        = 4;

  localparam int  REG_BROADCAST   = 'h100;
  localparam int  REG_ID          = 'h200;
  localparam int  REG_CONFIG      = 'h201;
  localparam int  REG_STATUS      = 'h202;
  localparam int  REG_EST_CTRL    = 'h210;
  localparam int  REG_EST_STEP    = 'h211;
  localparam int  REG_EST_ROUNDS  = 'h212;
  localparam int  REG_BAND_VALID  = 'h220;
  localparam logic [31:0] ID_VALUE = 32'hADCB_0001;

  localparam int  STREAM_OFF      = 0;
  localparam int  STREAM_ACQUIRE  = 1;
  localparam int  STREAM_TRACK    = 2;

  localparam int  ROUND_CLEAN     = 0;
  localparam int  ROUND_DIRTY     = 1;
  localparam int  ROUND_EITHER    = 2;

  localparam int  TX_EXACT        = 1;
  localparam int  TX_ASSERTING    = 2;
  localparam int  TX_ZERO         = 3;
  localparam int  TX_RELEASING    = 4;

  localparam int  TX_ASSERT_EDGES = 7;
  localparam int  TX_RELEASE_EDGES = 8;

  // ===========================================================================
  // Run state
  // ===========================================================================

  string          test_name;
  int             seed;
  int unsigned    random_state;
  int             errors;
  real            period;
  real            t_zero;
  real            skew_in;
  real            skew_out;
  real            watchdog_ns;
  int             estimator_rounds;
  bit             bench_started;
  int             edge_count;
  event           core_tick;
  event           div2_tick;

  // test vectors
  string          case_name;
  int             frames;
  int             coef_lines;
  int             case_taps;
  logic [415:0]   slice_vec [MAX_FRAMES];
  logic [511:0]   lane_vec  [MAX_FRAMES];
  logic [255:0]   out_vec   [MAX_FRAMES];
  logic [47:0]    coef_vec  [MAX_COEFS];
  logic [15:0]    truth_vec [96];

  // design configuration seen through the link
  int             diff_taps;
  int             taps_k;
  int             lane_latency;

  // slices
  real            smp_phase [8];
  int             jitter_frame [8];
  real            move_phase [8];
  int             move_first [8];
  int             move_last [8];

  // pre-edge samples of the outputs
  logic           pre_cfg_in_ready;
  logic           pre_cfg_out_valid;
  logic [31:0]    pre_cfg_out_data;

  // dividers and resets
  bit             align_check;
  int             last_div2_edge;
  int             div2_count;
  int             gap_count;
  int             gap_edge;
  int             gap_cycles;
  real            last_div2_rise;
  real            div2_spacing_min;
  int             div2_rises;
  bit             core_reset_watch;
  int             core_reset_div2_edges;
  bit             outputs_defined;
  bit             out_valid_armed;
  bit             out_valid_waiting;
  int             out_valid_deadline;
  int             release_edge;

  // configuration link
  logic [31:0]    link_queue [$];
  logic [31:0]    link_replies [$];
  bit             link_random;
  bit             reply_stall;
  bit             reply_was_stalled;
  logic [31:0]    reply_stalled_word;
  int             words_accepted;
  int             last_reply_edge;
  bit             first_ready_watch;
  int             first_ready_edge;
  int             first_accept_edge;
  logic [31:0]    reply_header;
  logic [31:0]    reply_data [$];

  // coefficient model, by link address 0x000 to 0x0FF
  logic [15:0]    coef_model [256];
  logic [15:0]    band_image [16][256];

  // output stream
  int                      stream_mode;
  int                      latency;
  int                      latency_measurements;
  bit [LAT_CANDIDATES-1:0] acquire_candidates;
  int                      acquire_run;
  int                      acquire_frames;
  int                      frames_checked;
  int                      first_check_edge;
  int                      last_check_edge;
  int                      frames_valid;
  bit                      recording;
  int                      record_frame [$];
  int                      record_edge [$];
  logic [255:0]            record_data [$];

  // capture
  logic [31:0]    capture_words [CAPTURE_WORDS];

  // lock after a resync
  int             poll_edges [$];
  logic [7:0]     poll_locked [$];

  // measured half while the phase moves
  int             half_edges [$];
  logic           half_seen [$];

  // estimator prediction
  int             est_offset [32];
  int             est_gain [32];
  int             est_skew [32];
  int             est_lfsr;
  int             est_frame;
  int             est_last_frame;
  int             est_lfsr_start;
  int             est_frames_left [$];
  logic [31:0]    est_ctrl_used [256];
  logic [31:0]    est_step_used [256];
  int             est_candidates [$];
  int             seen_coefs [96];
  logic [31:0]    est_frozen;
  bit             busy_reads;
  logic [15:0]    model_taps [6];

  // through-bus
  int             tx_state;
  int             tx_edges_in_state;
  int             tx_edge_count;
  logic [383:0]   tx_history [4];
  bit             tx_zero_seen;
  int             tx_exact_count;
  bit             tx_window_check;
  int             tx_low_edges;
  int             tx_zero_edges;

  // ===========================================================================
  // Bench procedures
  // ===========================================================================
  // Kept in a class so that the simulator builds each procedure once instead
  // of expanding it at every call.

  class bench;

    // =========================================================================
    // Messages and random numbers
    // =========================================================================

    static function automatic void report_error(string text);
      errors++;
      if (errors <= MAX_MESSAGES)
        $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, text);
      if (errors == MAX_MESSAGES + 1)
        $display("ERROR %s: further messages suppressed", test_name);
    endfunction

    static function automatic void note(string text);
      $display("NOTE %s at %0.3f ns: %s", test_name, $realtime, text);
    endfunction

    static function automatic int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic real random_fraction();
      return real'(next_random() % 1000) / 1000.0;
    endfunction

    static function automatic logic [383:0] random_wide();
      logic [383:0] value;
      for (int i = 0; i < 12; i++)
        value[32*i +: 32] = next_random();
      return value;
    endfunction

    static function automatic int sample16(logic [15:0] value);
      return int'(signed'(value));
    endfunction

    static function automatic int floor_div(int value, int divisor);
      int quotient;
      quotient = value / divisor;
      if (value % divisor != 0 && value < 0)
        quotient--;
      return quotient;
    endfunction

    // =========================================================================
    // Test vectors
    // =========================================================================

    static function automatic bit file_exists(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0)
        return 0;
      $fclose(fd);
      return 1;
    endfunction

    static function automatic string meta_text(string name, string key);
      int    fd;
      string line;
      string word;
      string value;
      string result;
      result = "";
      fd = $fopen({"tests/cases/", name, "/meta.txt"}, "r");
      if (fd == 0)
        return result;
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0)
          break;
        word = "";
        value = "";
        if ($sscanf(line, "%s %s", word, value) == 2 && word == key)
          result = value;
      end
      $fclose(fd);
      return result;
    endfunction

    static function automatic int meta_int(string name, string key, int fallback);
      string text;
      int    value;
      text = meta_text(name, key);
      if (text == "" || $sscanf(text, "%d", value) != 1)
        return fallback;
      return value;
    endfunction

    // Counts filled lines from an all-ones fill, since a coefficient line never
    // addresses 0xFFFF.
    static function automatic bit load_case(string name);
      string directory;
      directory = {"tests/cases/", name};
      if (!file_exists({directory, "/meta.txt"}) || !file_exists({directory, "/slices.hex"})) begin
        report_error($sformatf("test case %s is missing", name));
        return 0;
      end
      frames = meta_int(name, "frames", 0);
      case_taps = meta_int(name, "diff_taps", 0);
      if (frames <= 0 || frames > MAX_FRAMES) begin
        report_error($sformatf("test case %s gives %0d frames", name, frames));
        frames = 0;
        return 0;
      end
      $readmemh({directory, "/slices.hex"}, slice_vec, 0, frames - 1);
      if (file_exists({directory, "/lane_out.hex"}))
        $readmemh({directory, "/lane_out.hex"}, lane_vec, 0, frames - 1);
      if (file_exists({directory, "/out.hex"}))
        $readmemh({directory, "/out.hex"}, out_vec, 0, frames - 1);
      for (int i = 0; i < MAX_COEFS; i++)
        coef_vec[i] = '1;
      coef_lines = 0;
      if (file_exists({directory, "/coefs.hex"})) begin
        $readmemh({directory, "/coefs.hex"}, coef_vec);
        while (coef_lines < MAX_COEFS && coef_vec[coef_lines] !== '1)
          coef_lines++;
      end
      if (file_exists({directory, "/est_truth.hex"}))
        $readmemh({directory, "/est_truth.hex"}, truth_vec);
      case_name = name;
      if (file_exists({directory, "/lane_out.hex"}) && file_exists({directory, "/out.hex"}))
        for (int frame = 0; frame < frames; frame++)
          if (model_out_frame(frame + frames, 0, 0, -1) !== out_vec[frame]) begin
            report_error($sformatf("case %s: out.hex frame %0d is not the decimated lane_out.hex", name, frame));
            break;
          end
      note($sformatf("case %s: %0d frames, %0d coefficient lines, DIFF_TAPS %0d",
                     name, frames, coef_lines, case_taps));
      return 1;
    endfunction

    static function automatic logic [51:0] slice_word(int frame, int lane);
      if (frames == 0 || frame < 0)
        return '0;
      return slice_vec[int'(frame % frames)][52*lane +: 52];
    endfunction

    static function automatic int lane_sample(int n);
      int frame;
      int ring;
      frame = floor_div(n, 32);
      ring = int'(n - 32 * frame);
      if (frames == 0 || frame < 0)
        return 0;
      return sample16(lane_vec[int'(frame % frames)][16*ring +: 16]);
    endfunction

    static function automatic logic [255:0] out_frame(int frame);
      if (frames == 0 || frame < 0)
        return 'x;
      return out_vec[int'(frame % frames)];
    endfunction

    // =========================================================================
    // Output model with invalid windows
    // =========================================================================
    // Frames first..last of the lanes in lane_mask carry invalid x. A sample
    // y[n] is invalid when an x within K positions of it is invalid.

    static function automatic bit sample_invalid(int n, logic [7:0] lane_mask, int first, int last);
      int frame;
      int ring;
      for (int m = n - taps_k; m <= n + taps_k; m++) begin
        frame = floor_div(m, 32);
        ring = int'(m - 32 * frame);
        if (frame >= first && frame <= last && lane_mask[ring / 4])
          return 1;
      end
      return 0;
    endfunction

    static function automatic int model_sample(int n, logic [7:0] lane_mask, int first, int last);
      if (lane_mask != 0 && sample_invalid(n, lane_mask, first, last))
        return 0;
      return lane_sample(n);
    endfunction

    static function automatic logic [15:0] saturate16(int value);
      if (value > 32767)
        return 16'h7FFF;
      if (value < -32768)
        return 16'h8000;
      return 16'(value);
    endfunction

    static function automatic logic [255:0] model_out_frame(int frame, logic [7:0] lane_mask,
                                                     int first, int last);
      logic [255:0] result;
      int           window [46];
      int           sum;
      // y[32 frame - 14] to y[32 frame + 30]
      for (int i = 0; i < 46; i++) begin
        /* verilator unroll_disable */
        window[i] = model_sample(32 * frame - 14 + i, lane_mask, first, last);
      end
      for (int i = 0; i < 16; i++) begin
        /* verilator unroll_disable */
        sum = 0;
        for (int j = 0; j < 15; j++) begin
          /* verilator unroll_disable */
          sum += HALFBAND[j] * window[2 * i + 14 - j];
        end
        result[16*i +: 16] = saturate16((sum + 16384) >>> 15);
      end
      return result;
    endfunction

    // =========================================================================
    // Clocks
    // =========================================================================

    static function automatic real edge_time(int n);
      return t_zero + real'(n) * period;
    endfunction

    static function automatic real reference_time(int frame);
      return t_zero + 2.0 * real'(frame) * period;
    endfunction

    // A jittered edge lands JITTER_NS from the nearest reference edge, before
    // frame f's own edge in the first ck_core cycle and after frame f+1's in
    // the second. Either way the pointer sample on that edge disagrees.
    static function automatic real smp_edge_time(int frame, int lane);
      real phase;
      phase = (frame >= move_first[lane] && frame <= move_last[lane]) ? move_phase[lane] : smp_phase[lane];
      if (frame != jitter_frame[lane])
        return reference_time(frame) + phase;
      if (phase < period)
        return reference_time(frame) - JITTER_NS;
      return reference_time(frame + 1) + JITTER_NS;
    endfunction

    // Lane phases move to PHASE from frame FIRST to LAST, without a slice
    // reset. A move down by at most 0.84 ns keeps the next edge more than a
    // ck_core period and the data hold after the last one, so no frame is
    // skipped.
    static function automatic void move_lanes(real phase, int first, int last);
      for (int lane = 0; lane < 8; lane++) begin
        move_phase[lane] = phase;
        move_first[lane] = first;
        move_last[lane] = last;
      end
    endfunction

    static function automatic bit near_jitter(int frame, int lane);
      return frame == jitter_frame[lane] || frame == jitter_frame[lane] + 1;
    endfunction

    // =========================================================================
    // Through-bus check
    // =========================================================================
    // After ck_tx edge m the bus carries the word driven after edge m-2, or 0
    // while its stages are in reset. Both stages see rst_tx_n through the same
    // synchronizer, so a reset seen on edges a to r-1 gives 0 after edges a+R
    // to r+R: one edge more than rst_tx_n was low, since stage 1 still holds 0.


    static function automatic void tx_edge();
      logic [383:0] expected;
      bit           exact;
      bit           zero;
      expected = tx_history[(tx_edge_count + 2) % 4];
      exact = (tx_edge_count >= 2) && (tx_out_data === expected);
      zero = (tx_out_data === '0);
      tx_edges_in_state++;
      if (rst_tx_n !== 1'b1)
        tx_low_edges++;
      if (zero && tx_state != TX_EXACT)
        tx_zero_edges++;
      case (tx_state)
        TX_EXACT: begin
          if (rst_tx_n !== 1'b1) begin
            tx_state = TX_ASSERTING;
            tx_edges_in_state = 0;
            tx_window_check = 1;
            tx_low_edges = 1;
            tx_zero_edges = 0;
          end else if (!exact) begin
            report_error($sformatf("through-bus word %0d differs from the word sent two ck_tx cycles before",
                                   tx_edge_count));
          end else begin
            tx_exact_count++;
          end
        end
        TX_ASSERTING: begin
          // at power-on the bus is unknown until its reset has acted
          if (zero && (outputs_defined || tx_edges_in_state > TX_ASSERT_EDGES)) begin
            tx_state = TX_ZERO;
            tx_zero_seen = 1;
          end else if (!exact && outputs_defined) begin
            report_error("through-bus carried a word that was neither sent nor 0 while entering reset");
          end else if (tx_edges_in_state > TX_ASSERT_EDGES) begin
            report_error($sformatf("through-bus not 0 %0d ck_tx cycles after rst_tx_n fell",
                                   tx_edges_in_state));
            tx_state = TX_ZERO;
          end
        end
        TX_ZERO: begin
          if (rst_tx_n === 1'b1) begin
            tx_state = TX_RELEASING;
            tx_edges_in_state = 0;
          end
          if (!zero)
            report_error("through-bus not 0 during rst_tx_n");
        end
        TX_RELEASING: begin
          if (exact) begin
            tx_state = TX_EXACT;
            tx_exact_count++;
            if (tx_window_check && tx_zero_edges != tx_low_edges + 1)
              report_error($sformatf("through-bus 0 for %0d ck_tx cycles around a reset seen on %0d edges, expected %0d",
                                     tx_zero_edges, tx_low_edges, tx_low_edges + 1));
            else if (tx_window_check)
              note($sformatf("through-bus 0 for %0d ck_tx cycles around a reset seen on %0d edges",
                             tx_zero_edges, tx_low_edges));
            tx_window_check = 0;
          end else if (!zero) begin
            report_error("through-bus carried a word that was neither sent nor 0 after rst_tx_n rose");
          end else if (tx_edges_in_state > TX_RELEASE_EDGES) begin
            report_error($sformatf("through-bus still 0 %0d ck_tx cycles after rst_tx_n rose",
                                   tx_edges_in_state));
            tx_state = TX_EXACT;
          end
        end
        default: ;
      endcase
    endfunction

    // =========================================================================
    // Per-edge checks and the link engine
    // =========================================================================

    static function automatic void core_edge();
      bit div2;
      div2 = (ck_div2_out === 1'b1);

      // unknown controls
      if (outputs_defined) begin
        if ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid) || $isunknown(out_valid)
            || $isunknown(ck_div2_out))
          report_error($sformatf("unknown control output: cfg_in_ready %b cfg_out_valid %b out_valid %b ck_div2_out %b",
                                 cfg_in_ready, cfg_out_valid, out_valid, ck_div2_out));
      end

      // core reset
      if (core_reset_watch) begin
        if (div2)
          core_reset_div2_edges++;
        if (core_reset_div2_edges >= 4
            && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0 || out_valid !== 1'b0))
          report_error($sformatf("%0d ck_div2 edges into the core reset: cfg_in_ready %b cfg_out_valid %b out_valid %b",
                                 core_reset_div2_edges, cfg_in_ready, cfg_out_valid, out_valid));
      end

      if (div2) begin
        div2_count++;
        if (align_check && edge_count % 2 != 0)
          report_error($sformatf("ck_div2 edge on ck_core edge %0d, which is not a frame reference edge",
                                 edge_count));
        if (last_div2_edge >= 0 && edge_count - last_div2_edge != 2 && align_check) begin
          gap_count++;
          gap_edge = edge_count;
          gap_cycles = int'(edge_count - last_div2_edge);
          if (stream_mode == STREAM_TRACK)
            report_error($sformatf("ck_div2 period of %0d ck_core cycles while streaming", gap_cycles));
        end
        last_div2_edge = edge_count;
        link_edge();
        stream_edge();
      end

      if (out_valid_waiting && edge_count > out_valid_deadline) begin
        report_error("out_valid did not rise within 64 ck_core cycles of the core reset release");
        out_valid_waiting = 0;
      end

      if (errors >= ABORT_ERRORS) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic void link_edge();
      bit holding;

      // transfers at this edge
      holding = 0;
      if (cfg_in_valid === 1'b1) begin
        if (pre_cfg_in_ready === 1'b1) begin
          if (link_queue.size() > 0)
            void'(link_queue.pop_front());
          words_accepted++;
          if (first_ready_watch && first_accept_edge < 0)
            first_accept_edge = edge_count;
        end else begin
          holding = 1;
        end
      end
      if (first_ready_watch && first_ready_edge < 0 && pre_cfg_in_ready === 1'b1)
        first_ready_edge = edge_count;
      // No reply is taken before the core reset has acted on the link
      if (outputs_defined && pre_cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
        if ($isunknown(pre_cfg_out_data))
          report_error($sformatf("reply word with unknown bits %h", pre_cfg_out_data));
        link_replies.push_back(pre_cfg_out_data);
        last_reply_edge = edge_count;
      end

      // a stalled reply must stay
      if (reply_was_stalled && rst_core_n === 1'b1 && !core_reset_watch
          && (pre_cfg_out_valid !== 1'b1 || pre_cfg_out_data !== reply_stalled_word))
        report_error($sformatf("stalled reply word %h withdrawn or changed to %h (valid %b)",
                               reply_stalled_word, pre_cfg_out_data, pre_cfg_out_valid));
      reply_was_stalled = (pre_cfg_out_valid === 1'b1 && cfg_out_ready !== 1'b1);
      reply_stalled_word = pre_cfg_out_data;

      // next words; a word offered stays until it is taken
      if (!holding) begin
        if (link_queue.size() > 0 && (!link_random || next_random() % 4 != 0)) begin
          cfg_in_valid = 1'b1;
          cfg_in_data = link_queue[0];
        end else begin
          cfg_in_valid = 1'b0;
          cfg_in_data = next_random();
        end
      end
      if (reply_stall)
        cfg_out_ready = 1'b0;
      else if (link_random)
        cfg_out_ready = (next_random() % 3 != 0);
      else
        cfg_out_ready = 1'b1;
    endfunction

    // =========================================================================
    // Output stream monitor
    // =========================================================================
    // The frame on out_data after ck_div2 edge n is frame (n - latency) / 2.

    static function automatic string frame_difference(int frame, logic [255:0] expected, logic [255:0] seen);
      string text;
      int    shown;
      text = $sformatf("output frame %0d (latency %0d):", frame, latency);
      shown = 0;
      for (int i = 0; i < 16; i++) begin
        /* verilator unroll_disable */
        if (expected[16*i +: 16] !== seen[16*i +: 16]) begin
          if (shown < 4)
            text = {text, $sformatf(" z%0d expected %h seen %h", i, expected[16*i +: 16], seen[16*i +: 16])};
          shown++;
        end
      end
      return {text, $sformatf(" (%0d of 16 samples differ)", shown)};
    endfunction

    static function automatic void acquire_failed();
      int           best;
      int           best_count;
      int           count;
      int           frame;
      logic [255:0] expected;
      best = 0;
      best_count = -1;
      for (int c = 0; c < LAT_CANDIDATES; c++) begin
        /* verilator unroll_disable */
        frame = (edge_count - LAT_MIN - 2 * c) / 2;
        expected = out_frame(frame);
        count = 0;
        for (int i = 0; i < 16; i++) begin
          /* verilator unroll_disable */
          if (expected[16*i +: 16] === out_data[16*i +: 16])
            count++;
        end
        if (count > best_count) begin
          best_count = count;
          best = LAT_MIN + 2 * c;
        end
      end
      frame = (edge_count - lane_latency - 6) / 2;
      report_error($sformatf("no latency from %0d to %0d cycles matches the output; best %0d cycles with %0d of 16 samples; at %0d cycles %s",
                             LAT_MIN, LAT_MIN + 2 * LAT_CANDIDATES - 2, best, best_count,
                             lane_latency + 6,
                             frame_difference(frame, out_frame(frame), out_data)));
    endfunction

    static function automatic void stream_edge();
      int                      frame;
      logic [255:0]            expected;
      bit [LAT_CANDIDATES-1:0] hits;

      if (out_valid === 1'b1 && $isunknown(out_data))
        report_error($sformatf("out_data has unknown bits with out_valid: %h", out_data));

      // out_valid stays up from its first frame after a core reset
      if (out_valid_waiting && out_valid === 1'b1) begin
        out_valid_waiting = 0;
        out_valid_armed = 1;
      end else if (out_valid_armed && out_valid !== 1'b1) begin
        report_error("out_valid fell outside a core reset");
        out_valid_armed = 0;
      end
      if (out_valid !== 1'b1)
        return;
      frames_valid++;

      if (recording && latency >= 0) begin
        record_frame.push_back((edge_count - latency) / 2);
        record_edge.push_back(edge_count);
        record_data.push_back(out_data);
      end

      case (stream_mode)
        STREAM_ACQUIRE: begin
          for (int c = 0; c < LAT_CANDIDATES; c++) begin
            /* verilator unroll_disable */
            frame = (edge_count - LAT_MIN - 2 * c) / 2;
            hits[c] = (frame >= 1) && (out_data === out_frame(frame));
          end
          if (acquire_run == 0)
            acquire_candidates = hits;
          else
            acquire_candidates &= hits;
          acquire_run = (acquire_candidates != 0) ? acquire_run + 1 : 0;
          acquire_frames++;
          if (acquire_run >= 4 && $countones(acquire_candidates) == 1) begin
            for (int c = 0; c < LAT_CANDIDATES; c++)
              if (acquire_candidates[c]) begin
                if (latency >= 0 && latency != LAT_MIN + 2 * c)
                  report_error($sformatf("latency %0d cycles, earlier %0d", LAT_MIN + 2 * c, latency));
                latency = LAT_MIN + 2 * c;
              end
            latency_measurements++;
            note($sformatf("stream aligned, latency %0d ck_core cycles", latency));
            if (latency > LATENCY_MAX)
              report_error($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_MAX));
            stream_mode = STREAM_TRACK;
          end else if (acquire_frames > ACQUIRE_LIMIT) begin
            acquire_failed();
            stream_mode = STREAM_OFF;
          end
        end
        STREAM_TRACK: begin
          frame = (edge_count - latency) / 2;
          expected = out_frame(frame);
          if (out_data !== expected) begin
            report_error(frame_difference(frame, expected, out_data));
          end else begin
            if (first_check_edge < 0)
              first_check_edge = edge_count;
            last_check_edge = edge_count;
            frames_checked++;
          end
        end
        default: ;
      endcase
    endfunction

    // =========================================================================
    // Waiting
    // =========================================================================

    static task automatic wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    static task automatic wait_div2(int count);
      repeat (count) @(div2_tick);
    endtask

    // =========================================================================
    // Link transactions
    // =========================================================================

    static function automatic logic [31:0] request(int opcode, int band, int count, int address);
      return {opcode[3:0], band[3:0], count[7:0], address[15:0]};
    endfunction

    static function automatic void send(logic [31:0] word);
      link_queue.push_back(word);
    endfunction

    static task automatic collect_reply();
      int start;
      int count;
      start = edge_count;
      reply_data.delete();
      reply_header = 'x;
      while (link_replies.size() == 0) begin
        @(core_tick);
        if (edge_count - start > REPLY_TIMEOUT) begin
          report_error("no reply header");
          return;
        end
      end
      reply_header = link_replies.pop_front();
      count = int'(reply_header[23:16]);
      while (link_replies.size() < count) begin
        @(core_tick);
        if (edge_count - start > REPLY_TIMEOUT) begin
          report_error($sformatf("reply %h: %0d of %0d data words", reply_header, link_replies.size(), count));
          return;
        end
      end
      repeat (count)
        reply_data.push_back(link_replies.pop_front());
    endtask

    static task automatic expect_reply(int opcode, int status, int count, int address, string what);
      logic [31:0] expected;
      collect_reply();
      expected = {opcode[3:0], status[3:0], count[7:0], address[15:0]};
      if (reply_header !== expected)
        report_error($sformatf("%s: reply header %h, expected %h", what, reply_header, expected));
    endtask

    static task automatic read_register(int address, output logic [31:0] value);
      send(request(OP_READ, 0, 0, address));
      expect_reply(OP_READ, ST_OK, 1, address, $sformatf("READ %03h", address));
      value = (reply_data.size() == 1) ? reply_data[0] : 'x;
    endtask

    static task automatic check_register(int address, logic [31:0] expected, string what);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected)
        report_error($sformatf("%s (%03h) reads %h, expected %h", what, address, value, expected));
    endtask

    static task automatic write_register(int address, logic [31:0] value);
      send(request(OP_WRITE, 0, 0, address));
      send(value);
      expect_reply(OP_WRITE, ST_OK, 0, address, $sformatf("WRITE %03h", address));
      note_write(address, value);
    endtask

    static function automatic void note_write(int address, logic [31:0] value);
      if (address < 'h100) begin
        coef_model[address] = value[15:0];
      end else if (address < 'h120) begin
        for (int lane = 0; lane < 8; lane++)
          coef_model[32 * lane + (address % 32)] = value[15:0];
      end
    endfunction

    static task automatic simple_packet(int opcode, int band, int address, int status, string what);
      send(request(opcode, band, 0, address));
      expect_reply(opcode, status, 0, address, what);
    endtask

    static task automatic read_status(output logic [31:0] status);
      read_register(REG_STATUS, status);
    endtask

    static task automatic wait_locked(int limit_cycles);
      logic [31:0] status;
      int          start;
      start = edge_count;
      forever begin
        read_status(status);
        if (status[7:0] === 8'hFF)
          break;
        if (edge_count - start > limit_cycles) begin
          report_error($sformatf("lanes not locked %0d ck_core cycles on: STATUS %h", limit_cycles, status));
          return;
        end
        wait_cycles(8);
      end
      if (status[15:8] !== 8'h00)
        report_error($sformatf("guard flags set: STATUS %h", status));
    endtask

    // =========================================================================
    // Coefficients
    // =========================================================================

    static function automatic logic [15:0] coef_reset_value(int index);
      if (index >= 4 && index < 8)
        return 16'h4000;
      if (index >= 16 && index < 16 + taps_k)
        return TAP_RESET[taps_k - 3][index - 16];
      return 16'h0000;
    endfunction

    static function automatic void reset_coef_model();
      for (int address = 0; address < 256; address++)
        coef_model[address] = coef_reset_value(address % 32);
    endfunction

    static function automatic bit coef_is_register(int index);
      return index < 13 || (index >= 16 && index < 16 + taps_k);
    endfunction

    // Writes coefficient lines first to last back to back, then takes the
    // replies.
    static task automatic program_lines(int first, int last);
      for (int i = first; i <= last; i++) begin
        send(request(OP_WRITE, 0, 0, int'(coef_vec[i][47:32])));
        send(coef_vec[i][31:0]);
      end
      for (int i = first; i <= last; i++) begin
        expect_reply(OP_WRITE, ST_OK, 0, int'(coef_vec[i][47:32]),
                     $sformatf("coefficient line %0d", i));
        note_write(int'(coef_vec[i][47:32]), coef_vec[i][31:0]);
      end
    endtask

    static task automatic program_coefs();
      program_lines(0, coef_lines - 1);
    endtask

    // Reads every lane register and compares it with the model.
    static task automatic check_coefs(string what);
      for (int address = 0; address < 256; address++)
        if (coef_is_register(address % 32) && address % 32 != 13)
          send(request(OP_READ, 0, 0, address));
      for (int address = 0; address < 256; address++)
        if (coef_is_register(address % 32) && address % 32 != 13) begin
          expect_reply(OP_READ, ST_OK, 1, address, $sformatf("READ %03h", address));
          if (reply_data.size() != 1 || reply_data[0] !== {16'h0000, coef_model[address]})
            report_error($sformatf("%s: lane %0d index %0d reads %h, expected %h", what, address / 32,
                                   address % 32, (reply_data.size() == 1) ? reply_data[0] : 'x,
                                   coef_model[address]));
        end
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    static function automatic void link_flush();
      link_queue.delete();
      link_replies.delete();
      cfg_in_valid = 1'b0;
      reply_was_stalled = 0;
    endfunction

    static task automatic assert_core_reset();
      #(random_fraction() * period * 0.8);
      rst_core_n = 1'b0;
      core_reset_watch = 1;
      core_reset_div2_edges = 0;
      out_valid_armed = 0;
      out_valid_waiting = 0;
      stream_mode = STREAM_OFF;
      link_flush();
    endtask

    static task automatic release_core_reset();
      #(random_fraction() * period * 0.8);
      if (core_reset_watch && core_reset_div2_edges < 4)
        report_error($sformatf("only %0d ck_div2 edges during the core reset", core_reset_div2_edges));
      rst_core_n = 1'b1;
      release_edge = edge_count;
      core_reset_watch = 0;
      outputs_defined = 1;
      align_check = 1;
      out_valid_waiting = 1;
      out_valid_deadline = edge_count + 64;
      first_ready_watch = 1;
      first_ready_edge = -1;
      first_accept_edge = -1;
      reset_coef_model();
    endtask

    // Sends a READ of ID during the reset, so its header is offered when
    // cfg_in_ready first rises. With parity 0 or 1 the first ck_core edge that
    // sees the release is even (a frame reference edge) or odd.
    static task automatic core_reset_cycle(int hold_cycles, int parity = -1);
      assert_core_reset();
      wait_cycles(hold_cycles / 2);
      send(request(OP_READ, 0, 0, REG_ID));
      reply_stall = 0;
      wait_cycles(hold_cycles - hold_cycles / 2);
      while (parity >= 0 && (edge_count + 1) % 2 != parity)
        @(core_tick);
      release_core_reset();
      if (parity >= 0)
        note($sformatf("core reset released before ck_core edge %0d (%s)", edge_count + 1,
                       (parity == 0) ? "frame reference edge" : "odd edge"));
      expect_reply(OP_READ, ST_OK, 1, REG_ID, "READ ID after the core reset");
      if (reply_data.size() != 1 || reply_data[0] !== ID_VALUE)
        report_error("READ ID in the first cycle after the core reset returned a wrong value");
      if (first_accept_edge != first_ready_edge)
        report_error($sformatf("first request taken on edge %0d, cfg_in_ready first seen on edge %0d",
                               first_accept_edge, first_ready_edge));
      else
        note($sformatf("first request after the core reset taken %0d ck_core cycles after release",
                       first_accept_edge - release_edge));
      first_ready_watch = 0;
    endtask

    // =========================================================================
    // Start-up
    // =========================================================================

    // Takes KIND_tK for the design's K, or ramp_tK where no such case exists.
    static task automatic pick_case(string kind);
      string name;
      if (kind == "")
        return;
      name = $sformatf("%s_t%0d", kind, diff_taps);
      if (!file_exists({"tests/cases/", name, "/meta.txt"}))
        name = $sformatf("ramp_t%0d", diff_taps);
      if (case_name != name)
        void'(load_case(name));
      if (frames > 0 && case_taps != diff_taps)
        report_error($sformatf("case %s is for DIFF_TAPS %0d, the design has %0d", name, case_taps, diff_taps));
    endtask

    static task automatic start_up(string kind, bit configure);
      logic [31:0] value;
      wait_cycles(40);
      for (int lane = 0; lane < 8; lane++)
        rst_smp_n[lane] = 1'b1;
      rst_tx_n = 1'b1;
      wait_cycles(6);
      send(request(OP_READ, 0, 0, REG_ID));
      release_core_reset();
      expect_reply(OP_READ, ST_OK, 1, REG_ID, "READ ID after power-on");
      if (reply_data.size() != 1 || reply_data[0] !== ID_VALUE)
        report_error($sformatf("ID reads %h", (reply_data.size() == 1) ? reply_data[0] : 'x));
      first_ready_watch = 0;
      read_register(REG_CONFIG, value);
      diff_taps = int'(value[7:0]);
      if (value[31:16] !== 16'h0000 || value[15:8] !== 8'd58 || diff_taps < 6 || diff_taps > 12
          || diff_taps % 2 != 0) begin
        report_error($sformatf("CONFIG reads %h", value));
        diff_taps = 8;
      end
      taps_k = diff_taps / 2;
      lane_latency = (diff_taps <= 8) ? 20 : 22;
      model_taps = TAP_RESET[taps_k - 3];
      reset_coef_model();
      pick_case(kind);
      wait_locked(1000);
      if (configure)
        program_coefs();
    endtask

    // =========================================================================
    // Stream control
    // =========================================================================

    static task automatic acquire_stream();
      int start;
      if (frames == 0) begin
        report_error("no vectors to compare the stream with");
      return;
      end
      acquire_candidates = '1;
      acquire_run = 0;
      acquire_frames = 0;
      stream_mode = STREAM_ACQUIRE;
      start = edge_count;
      while (stream_mode == STREAM_ACQUIRE) begin
        @(core_tick);
        if (edge_count - start > 4 * ACQUIRE_LIMIT) begin
          report_error("out_valid never rose while aligning the stream");
          stream_mode = STREAM_OFF;
        end
      end
    endtask

    static task automatic track_frames(int count);
      int target;
      int start;
      target = frames_checked + count;
      start = edge_count;
      while (frames_checked < target && stream_mode == STREAM_TRACK) begin
        @(core_tick);
        if (edge_count - start > 4 * count + 100) begin
          report_error("stream stopped");
          return;
        end
      end
    endtask

    static function automatic void start_recording();
      record_frame.delete();
      record_edge.delete();
      record_data.delete();
      recording = 1;
    endfunction

    // =========================================================================
    // Capture
    // =========================================================================

    static task automatic read_capture(int first, int count);
      int size;
      for (int start = first; start < first + count; start += 128) begin
        size = (first + count - start < 128) ? first + count - start : 128;
        send(request(OP_CAPTURE_READ, 0, size, start));
      end
      for (int start = first; start < first + count; start += 128) begin
        size = (first + count - start < 128) ? first + count - start : 128;
        expect_reply(OP_CAPTURE_READ, ST_OK, size, start, $sformatf("CAPTURE_READ %0d", start));
        for (int i = 0; i < reply_data.size(); i++)
          capture_words[start + i] = reply_data[i];
      end
    endtask

    static function automatic int captured_sample(int s);
      return (s % 2 == 0) ? sample16(capture_words[s / 2][15:0]) : sample16(capture_words[s / 2][31:16]);
    endfunction

    // Returns the absolute frame of captured frame 0, found by matching the
    // first frames with lane_out, or -1.
    static function automatic int capture_alignment(int low, int high, int check_frames);
      bit match;
      for (int first = low; first <= high; first++) begin
        match = 1;
        for (int s = 0; s < 32 * check_frames && match; s++)
          if (captured_sample(s) != lane_sample(32 * first + s))
            match = 0;
        if (match)
          return first;
      end
      return -1;
    endfunction

    static task automatic capture_and_read(output int low, output int high, input bit resync);
      logic [31:0] status;
      int          start;
      int          accepted;
      send(request(OP_CAPTURE_ARM, 0, 0, 0));
      accepted = edge_count;
      expect_reply(OP_CAPTURE_ARM, ST_OK, 0, 0, "CAPTURE_ARM");
      low = floor_div(accepted - 8 - lane_latency, 2);
      high = floor_div(last_reply_edge - lane_latency, 2) + 1;
      if (resync) begin
        wait_cycles(30);
        simple_packet(OP_RESYNC, 0, 0, ST_OK, "RESYNC during a capture");
      end
      start = edge_count;
      forever begin
        read_status(status);
        if (status[17] === 1'b1 && status[16] === 1'b0)
          break;
        if (status[16] !== 1'b1 || status[17] !== 1'b0)
          report_error($sformatf("STATUS %h during a capture", status));
        if (edge_count - start > 2000) begin
          report_error("capture not done 2000 ck_core cycles after CAPTURE_ARM");
          break;
        end
        wait_cycles(16);
      end
      read_capture(0, CAPTURE_WORDS);
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // -------------------------------------------------------------------------
    // workload
    // -------------------------------------------------------------------------

    static task automatic run_workload();
      int cycles;
      int produced;
      int start_valid;
      start_up("workload", 1);
      acquire_stream();
      first_check_edge = -1;
      frames_checked = 0;
      start_valid = frames_valid;
      track_frames(frames + 100);
      produced = frames_valid - start_valid;
      cycles = last_check_edge - first_check_edge + 2;
      if (frames_checked > 0 && errors == 0) begin
        $display("FIGURE input_samples_per_cycle %0.3f", 32.0 * real'(frames_checked) / real'(cycles));
        $display("FIGURE output_samples_per_cycle %0.3f", 16.0 * real'(produced) / real'(cycles));
        $display("FIGURE stream_start_ns %0.1f", edge_time(first_check_edge));
        $display("FIGURE stream_end_ns %0.1f", edge_time(last_check_edge));
      end
    endtask

    // -------------------------------------------------------------------------
    // reset_core
    // -------------------------------------------------------------------------

    // Lane status against the ck_smp phases. The measured half is checked
    // only where the phase is over the guard band away from the middle
    // ck_core edge, since a synchronizer may resolve either way closer in.
    static task automatic check_lane_status(logic [7:0] guard, string what);
      logic [31:0] expected;
      logic [31:0] mask;
      int          address;
      for (int lane = 0; lane < 8; lane++)
        send(request(OP_READ, 0, 0, 32 * lane + 13));
      for (int lane = 0; lane < 8; lane++) begin
        address = 32 * lane + 13;
        expected = {28'h0, 1'b0, smp_phase[lane] > period, guard[lane], 1'b1};
        mask = (smp_phase[lane] > period - GUARD_NS && smp_phase[lane] < period + GUARD_NS)
               ? 32'hFFFF_FFFB : 32'hFFFF_FFFF;
        expect_reply(OP_READ, ST_OK, 1, address, $sformatf("READ lane %0d status", lane));
        if (reply_data.size() != 1 || (reply_data[0] & mask) !== (expected & mask))
          report_error($sformatf("%s: lane %0d status reads %h, expected %h with ck_smp at %0.3f ns",
                                 what, lane, (reply_data.size() == 1) ? reply_data[0] : 'x, expected & mask,
                                 smp_phase[lane]));
      end
    endtask

    // One ck_smp edge of each lane in lane_mask moves into the guard band,
    // each on its own frame. The guard flags must set and hold until a
    // resync clears them.
    static task automatic jitter_lanes(logic [7:0] lane_mask);
      logic [31:0] status;
      int          frame;
      stream_mode = STREAM_OFF;
      frame = floor_div(edge_count, 2) + 6;
      for (int lane = 0; lane < 8; lane++)
        if (lane_mask[lane])
          jitter_frame[lane] = frame + 3 * lane;
      wait_cycles(6 * 8 + 40);
      read_status(status);
      if (status[15:0] !== {lane_mask, 8'hFF})
        report_error($sformatf("STATUS %h after one ck_smp edge in the guard band in lanes %b, expected %h",
                               status, lane_mask, {lane_mask, 8'hFF}));
      check_lane_status(lane_mask, "one ck_smp edge in the guard band");
      for (int lane = 0; lane < 8; lane++)
        jitter_frame[lane] = -1;
      wait_cycles(200);
      read_status(status);
      if (status[15:0] !== {lane_mask, 8'hFF})
        report_error($sformatf("STATUS %h 200 ck_core cycles after the edges in the guard band, expected %h",
                               status, {lane_mask, 8'hFF}));
      simple_packet(OP_RESYNC, 0, 0, ST_OK, "RESYNC after edges in the guard band");
      wait_cycles(40);
      wait_locked(1000);
      check_lane_status(8'h00, "after the resync");
      acquire_stream();
      track_frames(40);
    endtask

    static task automatic run_reset_core();
      int start;
      start_up("workload", 1);
      acquire_stream();
      track_frames(40);

      // reset with a read reply stalled on the link
      stream_mode = STREAM_OFF;
      reply_stall = 1;
      send(request(OP_READ, 0, 0, REG_CONFIG));
      start = edge_count;
      while (pre_cfg_out_valid !== 1'b1 && edge_count - start < 400)
        @(core_tick);
      if (pre_cfg_out_valid !== 1'b1)
        report_error("READ reply never offered");
      wait_div2(5);
      core_reset_cycle(40, 1);
      wait_locked(1000);
      program_coefs();
      acquire_stream();
      track_frames(40);

      // reset while streaming, released on the other parity
      core_reset_cycle(36, 0);
      wait_locked(1000);
      program_coefs();
      acquire_stream();
      track_frames(60);
      if (latency_measurements != 3)
        report_error($sformatf("latency measured %0d times over three core resets", latency_measurements));

      // guard band after the core reset
      check_lane_status(8'h00, "after the core reset");
      jitter_lanes(8'hFF);
    endtask

    // Compares a capture that starts at frame first with lane_out, where the
    // lanes in lane_mask may carry invalid x in one run of frames. Gives that
    // run, or -1 when nothing differs.
    static task automatic check_capture_window(int first, logic [7:0] lane_mask, string what,
                                               output int first_bad, output int last_bad);
      int n;
      int seen;
      int low;
      int high;
      int frame;
      int shown;
      first_bad = -1;
      last_bad = -1;
      shown = 0;
      for (int s = 0; s < 32 * 128; s++) begin
        n = 32 * first + s;
        seen = captured_sample(s);
        if (seen != lane_sample(n)) begin
          low = 1 << 30;
          high = -1;
          for (int lane = 0; lane < 8; lane++)
            if (lane_mask[lane]) begin
              frame = floor_div(n - 4 * lane + taps_k, 32);
              if (n - (32 * frame + 4 * lane - taps_k) <= 3 + 2 * taps_k) begin
                low = (frame < low) ? frame : low;
                high = (frame > high) ? frame : high;
              end
            end
          if (seen != 0 || high < 0) begin
            if (shown < 8)
              report_error($sformatf("%s: captured frame %0d ring %0d is %0d, lane_out has %0d",
                                     what, first + s / 32, s % 32, seen, lane_sample(n)));
            shown++;
          end else begin
            if (first_bad < 0 || high < first_bad)
              first_bad = high;
            if (low > last_bad)
              last_bad = low;
          end
        end
      end
      if (first_bad < 0) begin
        report_error($sformatf("%s: every captured sample is valid", what));
        return;
      end
      if (last_bad >= first + 127)
        report_error($sformatf("%s: lanes still invalid at the end of the capture", what));
      for (int s = 0; s < 32 * 128 && shown < 8; s++)
        if (captured_sample(s) != model_sample(32 * first + s, lane_mask, first_bad, last_bad)) begin
          shown++;
          report_error($sformatf("%s: captured frame %0d ring %0d is %0d, expected %0d with frames %0d to %0d invalid",
                                 what, first + s / 32, s % 32, captured_sample(s),
                                 model_sample(32 * first + s, lane_mask, first_bad, last_bad),
                                 first_bad, last_bad));
        end
    endtask

    // -------------------------------------------------------------------------
    // reset_slice
    // -------------------------------------------------------------------------

    // Slice reset of one lane during a capture. Only the samples that the
    // lane's x reaches may be 0, in one run of frames, and the output must
    // agree with that window.
    static task automatic slice_reset_capture(int lane, int cycles);
      int          low;
      int          high;
      int          first;
      int          assert_frame;
      int          release_frame;
      int          first_bad;
      int          last_bad;
      logic [7:0]  mask;
      logic [31:0] status;
      note($sformatf("slice reset of lane %0d for %0d ck_smp cycles", lane, cycles));

      // capture around the slice reset
      stream_mode = STREAM_OFF;
      start_recording();
      fork
        capture_and_read(low, high, 0);
        begin
          wait_cycles(24);
          #(random_fraction() * 2.0 * period);
          assert_frame = floor_div(edge_count, 2);
          rst_smp_n[lane] = 1'b0;
          #(2.0 * period * real'(cycles));
          rst_smp_n[lane] = 1'b1;
          release_frame = floor_div(edge_count, 2) + 1;

          // The lane is valid again long before this, so the rest of the
          // capture is held to the plain stream.
          wait_cycles(200);
          recording = 0;
          stream_mode = STREAM_TRACK;
        end
      join
      wait_locked(1000);

      first = capture_alignment(low - 4, high + 4, 4);
      if (first < 0) begin
        report_error($sformatf("captured frames 0 to 3 match lane_out at no frame from %0d to %0d",
                               low - 4, high + 4));
        return;
      end
      if (first < low || first > high)
        report_error($sformatf("capture started at frame %0d, expected %0d to %0d", first, low, high));

      // which frames of lane L were invalid
      check_capture_window(first, 8'h01 << lane, "slice reset", first_bad, last_bad);
      if (first_bad < 0)
        return;
      note($sformatf("lane %0d invalid in frames %0d to %0d; reset in frames %0d to %0d",
                     lane, first_bad, last_bad, assert_frame, release_frame));
      if (first_bad < assert_frame - 12 || first_bad > assert_frame + 4)
        report_error($sformatf("lane %0d became invalid at frame %0d, the reset came at frame %0d",
                               lane, first_bad, assert_frame));
      if (last_bad > release_frame + 40)
        report_error($sformatf("lane %0d invalid until frame %0d, the reset ended at frame %0d",
                               lane, last_bad, release_frame));
      if (last_bad >= first + 127)
        report_error("lane still invalid at the end of the capture");

      // the output agrees with the window
      mask = 8'h01 << lane;
      for (int i = 0; i < record_frame.size(); i++)
        if (record_data[i] !== model_out_frame(record_frame[i], mask, first_bad, last_bad))
          report_error({"during the slice reset ",
                        frame_difference(record_frame[i], model_out_frame(record_frame[i], mask,
                                                                         first_bad, last_bad),
                                         record_data[i])});
      note($sformatf("%0d output frames checked across the slice reset", record_frame.size()));

      // rejoined without a resync
      stream_mode = STREAM_TRACK;
      track_frames(60);
      read_status(status);
      if (status[15:0] !== 16'h00FF)
        report_error($sformatf("STATUS %h after the slice reset", status));
    endtask

    // The taps case reaches K rings to either side with large taps, so the
    // relayed and wrapped neighbour samples reach the output. The second lane
    // is six lanes on, which leaves a ring of the first lane invalid through
    // its outermost tap alone at K = 6.
    static task automatic run_reset_slice();
      int lane;
      start_up("taps", 1);
      acquire_stream();
      track_frames(frames + 30);
      lane = (seed * 5 + 3) % 8;
      slice_reset_capture(lane, 1 + (seed * 7) % 16);

      // second lane, from the output alone
      lane = (lane + 6) % 8;
      note($sformatf("slice reset of lane %0d", lane));
      stream_mode = STREAM_OFF;
      start_recording();
      #(random_fraction() * 2.0 * period);
      rst_smp_n[lane] = 1'b0;
      #(2.0 * period * real'(2 + (seed * 3) % 15));
      rst_smp_n[lane] = 1'b1;
      wait_cycles(200);
      recording = 0;
      check_invalid_window(8'h01 << lane, "slice reset");
      wait_locked(1000);
      acquire_stream();
      track_frames(40);
      check_coefs("after the slice resets");
    endtask

    // -------------------------------------------------------------------------
    // reset_tx
    // -------------------------------------------------------------------------

    // Moves to halfway between two ck_tx rising edges, so the edges that see
    // rst_tx_n low are known.
    static task automatic tx_between_edges();
      real phase;
      phase = $realtime - TX_OFFSET_NS;
      phase = phase - TX_PERIOD_NS * $floor(phase / TX_PERIOD_NS);
      if (phase < 0.5 * TX_PERIOD_NS)
        #(0.5 * TX_PERIOD_NS - phase);
      else
        #(1.5 * TX_PERIOD_NS - phase);
    endtask

    static task automatic run_reset_tx();
      logic [31:0] value;
      start_up("workload", 1);
      acquire_stream();
      track_frames(30);
      tx_zero_seen = 0;
      tx_between_edges();
      rst_tx_n = 1'b0;
      read_register(REG_ID, value);
      if (value !== ID_VALUE)
        report_error("ID read during rst_tx_n is wrong");
      #(14.0 * TX_PERIOD_NS + random_fraction());
      tx_between_edges();
      rst_tx_n = 1'b1;
      track_frames(60);
      if (!tx_zero_seen)
        report_error("rst_tx_n never cleared the through-bus");
      if (tx_state != TX_EXACT)
        report_error("through-bus did not resume after rst_tx_n");
    endtask

    // -------------------------------------------------------------------------
    // resync
    // -------------------------------------------------------------------------

    static task automatic check_invalid_window(logic [7:0] lane_mask, string what);
      string verdict;
      int    first_bad;
      int    last_bad;
      int    misses;
      int    best_misses;
      int    best_first;
      int    best_last;
      first_bad = -1;
      last_bad = -1;
      for (int i = 0; i < record_frame.size(); i++)
        if (record_data[i] !== out_frame(record_frame[i])) begin
          if (first_bad < 0)
            first_bad = record_frame[i];
          last_bad = record_frame[i];
        end
      if (first_bad < 0) begin
        report_error($sformatf("%s: every output frame as out.hex", what));
        return;
      end

      // one window of invalid frames in every lane
      best_misses = record_frame.size() + 1;
      best_first = 0;
      best_last = 0;
      for (int first = first_bad - 2; first <= first_bad + 2; first++)
        for (int last = last_bad - 3; last <= last_bad + 1; last++) begin
          if (last < first)
            continue;
          misses = 0;
          for (int i = 0; i < record_frame.size(); i++)
            if (record_data[i] !== model_out_frame(record_frame[i], lane_mask, first, last))
              misses++;
          if (misses < best_misses) begin
            best_misses = misses;
            best_first = first;
            best_last = last;
          end
        end
      if (best_misses == 0) begin
        note($sformatf("%s: lanes %b invalid in frames %0d to %0d", what, lane_mask, best_first, best_last));
        return;
      end
      report_error($sformatf("%s: output frames %0d to %0d differ; frames %0d to %0d invalid in lanes %b explains all but %0d of them",
                             what, first_bad, last_bad, best_first, best_last, lane_mask, best_misses));
      for (int i = 0; i < record_frame.size(); i++)
        if (record_frame[i] >= first_bad - 3 && record_frame[i] <= first_bad + 6) begin
          if (record_data[i] === out_frame(record_frame[i]))
            verdict = "as out.hex";
          else if (record_data[i] === '0)
            verdict = "all zero";
          else if (record_data[i] === model_out_frame(record_frame[i], lane_mask, best_first, best_last))
            verdict = "as the window";
          else
            verdict = "neither";
          note($sformatf("%s: output frame %0d on ck_div2 edge %0d: %s", what, record_frame[i], record_edge[i],
                         verdict));
        end
      misses = 0;
      for (int i = 0; i < record_frame.size() && misses < 4; i++)
        if (record_data[i] !== model_out_frame(record_frame[i], lane_mask, best_first, best_last)) begin
          report_error({what, ": ", frame_difference(record_frame[i],
                                                     model_out_frame(record_frame[i], lane_mask, best_first, best_last),
                                                     record_data[i])});
          misses++;
        end
    endtask

    static task automatic resync_cycle();
      int gaps_before;
      stream_mode = STREAM_OFF;
      start_recording();
      gaps_before = gap_count;
      simple_packet(OP_RESYNC, 0, 0, ST_OK, "RESYNC");
      poll_lock();
      wait_locked(1000);
      wait_cycles(60);
      recording = 0;
      if (gap_count != gaps_before + 1)
        report_error($sformatf("%0d ck_div2 gaps during the resync, expected one", gap_count - gaps_before));
      else
        note($sformatf("resync: ck_div2 period of %0d ck_core cycles once, ending on edge %0d", gap_cycles, gap_edge));
      if (gap_count == gaps_before + 1 && gap_cycles != 4 && gap_cycles != 6)
        report_error($sformatf("resync gap of %0d ck_core cycles", gap_cycles));
      if (gap_count == gaps_before + 1)
        check_lock_polls(gap_edge);
      check_invalid_window(8'hFF, "resync");
    endtask

    // Reads STATUS back to back until every lane is locked, keeping the
    // edge of each reply.
    static task automatic poll_lock();
      int start;
      poll_edges.delete();
      poll_locked.delete();
      start = edge_count;
      forever begin
        for (int i = 0; i < 4; i++)
          send(request(OP_READ, 0, 0, REG_STATUS));
        for (int i = 0; i < 4; i++) begin
          expect_reply(OP_READ, ST_OK, 1, REG_STATUS, "READ STATUS while locking");
          poll_edges.push_back(last_reply_edge);
          poll_locked.push_back((reply_data.size() == 1) ? reply_data[0][7:0] : 8'h00);
        end
        if (poll_locked[poll_locked.size() - 1] === 8'hFF || edge_count - start > 1000)
          break;
      end
    endtask

    // A lane takes 16 pointer samples from the restart edge on before it
    // locks, so no reply before the 15th reference edge after the restart
    // may show it locked. The polls must be dense enough to see that.
    static function automatic void check_lock_polls(int restart_edge);
      int early;
      int unlocked;
      early = 0;
      unlocked = 0;
      foreach (poll_edges[i]) begin
        if (poll_edges[i] < restart_edge + 30 && poll_locked[i] != 8'h00) begin
          if (early == 0)
            report_error($sformatf("STATUS shows lanes %b locked %0d ck_core cycles after the restart, before 16 pointer samples",
                                   poll_locked[i], poll_edges[i] - restart_edge));
          early++;
        end
        if (poll_edges[i] >= restart_edge + 16 && poll_edges[i] < restart_edge + 30 && poll_locked[i] == 8'h00)
          unlocked++;
      end
      if (unlocked == 0)
        report_error("no STATUS read fell between 16 and 30 ck_core cycles after the restart");
      foreach (poll_edges[i])
        if (poll_locked[i] == 8'hFF) begin
          note($sformatf("lanes locked by the STATUS reply %0d ck_core cycles after the restart, %0d polls before it",
                         poll_edges[i] - restart_edge, i));
          break;
        end
    endfunction

    static task automatic run_resync();
      int low;
      int high;
      int first;
      int first_bad;
      int last_bad;
      start_up("workload", 1);
      acquire_stream();
      track_frames(40);
      resync_cycle();
      acquire_stream();
      track_frames(40);

      // a resync during a capture
      stream_mode = STREAM_OFF;
      start_recording();
      capture_and_read(low, high, 1);
      recording = 0;
      first = capture_alignment(low - 4, high + 4, 4);
      if (first < 0) begin
        report_error("capture around the resync matches lane_out at no frame");
        return;
      end
      check_capture_window(first, 8'hFF, "resync", first_bad, last_bad);
      if (first_bad >= 0) begin
        note($sformatf("resync during a capture: every lane invalid in frames %0d to %0d", first_bad, last_bad));
        for (int i = 0; i < record_frame.size(); i++)
          if (record_data[i] !== model_out_frame(record_frame[i], 8'hFF, first_bad, last_bad))
            report_error({"resync during a capture: ",
                          frame_difference(record_frame[i], model_out_frame(record_frame[i], 8'hFF,
                                                                           first_bad, last_bad),
                                           record_data[i])});
      end
      wait_locked(1000);
      acquire_stream();
      track_frames(40);
    endtask

    // -------------------------------------------------------------------------
    // phase_sweep
    // -------------------------------------------------------------------------

    static function automatic void set_phases(int set);
      real span;
      real offset;
      span = 2.0 * period - 2.0 * GUARD_NS;
      offset = (seed == 1) ? 0.0 : random_fraction() / 8.0;
      for (int lane = 0; lane < 8; lane++)
        smp_phase[lane] = GUARD_NS + span * ((real'((3 * lane + 5 * set) % 8) + offset) / 7.0);
      for (int lane = 0; lane < 8; lane++)
        if (smp_phase[lane] > 2.0 * period - GUARD_NS)
          smp_phase[lane] = 2.0 * period - GUARD_NS;
    endfunction

    static function automatic string phase_list();
      string text;
      text = "";
      for (int lane = 0; lane < 8; lane++)
        text = {text, $sformatf(" %0.3f", smp_phase[lane])};
      return text;
    endfunction

    static task automatic run_phase_sweep();
      start_up("workload", 1);
      note({"phases", phase_list()});
      acquire_stream();
      track_frames(30);
      check_lane_status(8'h00, {"phases", phase_list()});

      // new phases under slice reset, rejoin without resync
      stream_mode = STREAM_OFF;
      for (int lane = 0; lane < 8; lane++)
        rst_smp_n[lane] = 1'b0;
      wait_cycles(4);
      set_phases(1);
      note({"phases", phase_list()});
      wait_cycles(8);
      for (int lane = 0; lane < 8; lane++) begin
        #(random_fraction() * period);
        rst_smp_n[lane] = 1'b1;
      end
      wait_cycles(20);
      wait_locked(1000);
      acquire_stream();
      track_frames(30);
      check_lane_status(8'h00, {"phases", phase_list()});

      // new phases, then a resync
      stream_mode = STREAM_OFF;
      for (int lane = 0; lane < 8; lane++)
        rst_smp_n[lane] = 1'b0;
      wait_cycles(4);
      set_phases(2);
      note({"phases", phase_list()});
      wait_cycles(8);
      for (int lane = 0; lane < 8; lane++)
        rst_smp_n[lane] = 1'b1;
      wait_cycles(20);
      wait_locked(1000);
      simple_packet(OP_RESYNC, 0, 0, ST_OK, "RESYNC");
      wait_cycles(20);
      wait_locked(1000);
      acquire_stream();
      track_frames(30);
      check_lane_status(8'h00, {"phases", phase_list()});

      // new phases across a core reset
      stream_mode = STREAM_OFF;
      for (int lane = 0; lane < 8; lane++)
        rst_smp_n[lane] = 1'b0;
      assert_core_reset();
      wait_cycles(4);
      set_phases(3);
      note({"phases", phase_list()});
      wait_cycles(12);
      for (int lane = 0; lane < 8; lane++)
        rst_smp_n[lane] = 1'b1;
      wait_cycles(20);
      send(request(OP_READ, 0, 0, REG_ID));
      release_core_reset();
      expect_reply(OP_READ, ST_OK, 1, REG_ID, "READ ID after the core reset");
      first_ready_watch = 0;
      wait_locked(1000);
      program_coefs();
      acquire_stream();
      track_frames(30);
      check_lane_status(8'h00, {"phases", phase_list()});

      // a last resync with the same phases
      resync_cycle();
      acquire_stream();
      track_frames(30);
      check_lane_status(8'h00, {"phases", phase_list()});

      measured_half_steps();
    endtask

    // Reads the status of one lane with four requests in flight, counting
    // those already queued, until a reply comes after last_edge.
    static task automatic poll_half(int lane, int queued, int last_edge);
      int pending;
      pending = queued;
      half_edges.delete();
      half_seen.delete();
      while (pending > 0 || edge_count <= last_edge) begin
        while (pending < 4 && edge_count <= last_edge) begin
          send(request(OP_READ, 0, 0, 32 * lane + 13));
          pending++;
        end
        expect_reply(OP_READ, ST_OK, 1, 32 * lane + 13, "READ lane status while the phases move");
        pending--;
        half_edges.push_back(last_reply_edge);
        half_seen.push_back((reply_data.size() == 1) ? reply_data[0][2] : 1'bx);
      end
    endtask

    // The lanes spent at most 15 frames in the second half after the core
    // reset and are in the first half from frame move on. No 16 periods in a
    // row can disagree with the measured half before frame move+16, so every
    // reply up to that reference edge reads one value.
    static function automatic void check_half_steady(int lane, int move);
      int changes;
      changes = 0;
      foreach (half_edges[i])
        if (half_edges[i] <= 2 * (move + 16) && half_seen[i] !== half_seen[0]) begin
          if (changes == 0)
            report_error($sformatf("lane %0d measured half reads %b, then %b %0d ck_core cycles after the core reset release, with under 16 periods in either half",
                                   lane, half_seen[0], half_seen[i], half_edges[i] - release_edge));
          changes++;
        end
      if (half_edges.size() > 0)
        note($sformatf("lane %0d measured half %b from %0d to %0d ck_core cycles after the core reset release (%0d replies)",
                       lane, half_seen[0], half_edges[0] - release_edge, 2 * (move + 16) - release_edge,
                       half_edges.size()));
    endfunction

    // The lanes spent frames first to first+15 in the second half, eight
    // frames in the first and then the second half again up to frame last.
    // The measured half reads 0 up to the reference edge of frame first+16.
    // Once it reads 1 it holds up to the edge of frame last+16, since no 16
    // periods in a row fall in the first half before then.
    static function automatic void check_half_hold(int lane, int first, int last);
      int turned;
      int back;
      turned = -1;
      back = -1;
      foreach (half_edges[i]) begin
        if (half_edges[i] > 2 * (last + 16))
          break;
        if (half_edges[i] <= 2 * (first + 16)) begin
          if (half_seen[i] !== 1'b0)
            report_error($sformatf("lane %0d measured half reads %b %0d ck_core cycles into 16 periods in the second half",
                                   lane, half_seen[i], half_edges[i] - 2 * first));
        end else if (turned < 0) begin
          if (half_seen[i] === 1'b1)
            turned = half_edges[i];
        end else if (half_seen[i] !== 1'b1 && back < 0) begin
          back = half_edges[i];
          report_error($sformatf("lane %0d measured half back to %b %0d ck_core cycles after 8 periods in the first half, which were followed by the second half",
                                 lane, half_seen[i], half_edges[i] - 2 * (first + 16)));
        end
      end
      if (turned < 0)
        report_error($sformatf("lane %0d measured half never read 1 after 16 periods in the second half", lane));
      else
        note($sformatf("lane %0d measured half read 1 from %0d ck_core cycles after 16 periods in the second half",
                       lane, turned - 2 * (first + 16)));
    endfunction

    static task automatic measured_half_steps();
      int lane;
      int first;
      lane = seed % 8;

      // second half at a core reset release, first half 15 frames on
      stream_mode = STREAM_OFF;
      for (int l = 0; l < 8; l++)
        rst_smp_n[l] = 1'b0;
      wait_cycles(4);
      for (int l = 0; l < 8; l++)
        smp_phase[l] = HALF_SECOND * period;
      wait_cycles(8);
      for (int l = 0; l < 8; l++)
        rst_smp_n[l] = 1'b1;
      wait_cycles(20);
      wait_locked(1000);
      assert_core_reset();
      wait_cycles(40);
      for (int i = 0; i < 4; i++)
        send(request(OP_READ, 0, 0, 32 * lane + 13));
      while ((edge_count + 1) % 2 != 0)
        @(core_tick);
      release_core_reset();
      first = (edge_count + 1) / 2 + 15;
      move_lanes(HALF_FIRST * period, first, MOVE_FOREVER);
      poll_half(lane, 4, 2 * (first + 16));
      first_ready_watch = 0;
      check_half_steady(lane, first);
      for (int l = 0; l < 8; l++)
        smp_phase[l] = HALF_FIRST * period;
      move_lanes(0.0, 0, -1);
      wait_locked(1000);
      program_coefs();
      acquire_stream();
      track_frames(30);
      check_lane_status(8'h00, {"phases", phase_list()});

      // 16 periods in the second half, 8 in the first and back to the
      // second, while streaming
      first = floor_div(edge_count, 2) + 12;
      move_lanes(HALF_SECOND * period, first, MOVE_FOREVER);
      fork
        begin
          while (edge_count < 2 * first + 4)
            @(core_tick);
          for (int l = 0; l < 8; l++)
            smp_phase[l] = HALF_SECOND * period;
          move_lanes(HALF_FIRST * period, first + 16, first + 23);
        end
      join_none
      poll_half(lane, 0, 2 * (first + 64));
      check_half_hold(lane, first, first + 48);
      move_lanes(0.0, 0, -1);
      track_frames(30);
      check_lane_status(8'h00, {"phases", phase_list()});
    endtask

    // -------------------------------------------------------------------------
    // link
    // -------------------------------------------------------------------------

    static task automatic expect_read(int address, logic [31:0] expected, logic [31:0] mask, string what);
      expect_reply(OP_READ, ST_OK, 1, address, what);
      if (reply_data.size() != 1 || (reply_data[0] & mask) !== (expected & mask))
        report_error($sformatf("%s (%03h) reads %h, expected %h", what, address,
                               (reply_data.size() == 1) ? reply_data[0] : 'x, expected));
    endtask

    static function automatic logic [31:0] est_ctrl_read(logic [31:0] written);
      logic [3:0] d;
      logic [3:0] a;
      d = (written[11:8] < 7) ? 4'd7 : written[11:8];
      a = (written[15:12] < 4) ? 4'd4 : (written[15:12] > 12) ? 4'd12 : written[15:12];
      return {16'h0000, a, d, 5'b00000, written[2:0]};
    endfunction

    static task automatic run_link();
      logic [31:0] value;
      logic [31:0] written;
      int          address;
      int          bad_addresses [10];
      int          read_only [5];
      int          unknown_opcodes [8];
      logic [31:0] controls [5];
      int          accepted;
      int          held;
      read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_EST_ROUNDS, REG_BAND_VALID};
      unknown_opcodes = '{0, 9, 10, 11, 12, 13, 14, 15};
      controls = '{32'h0000_0103, 32'h0000_FF07, 32'h0000_8A05, 32'h0000_C004, 32'h0000_8707};
      start_up("", 0);
      link_random = 1;

      // every register at reset, pipelined
      send(request(OP_READ, 0, 0, REG_ID));
      send(request(OP_READ, 0, 0, REG_CONFIG));
      send(request(OP_READ, 0, 0, REG_STATUS));
      send(request(OP_READ, 0, 0, REG_EST_CTRL));
      send(request(OP_READ, 0, 0, REG_EST_STEP));
      send(request(OP_READ, 0, 0, REG_EST_ROUNDS));
      send(request(OP_READ, 0, 0, REG_BAND_VALID));
      expect_read(REG_ID, ID_VALUE, '1, "ID");
      expect_read(REG_CONFIG, {16'h0000, 8'd58, 8'(diff_taps)}, '1, "CONFIG");
      expect_read(REG_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "STATUS");
      expect_read(REG_EST_CTRL, 32'h0000_8707, '1, "EST_CTRL");
      expect_read(REG_EST_STEP, 32'h0001_0101, '1, "EST_STEP");
      expect_read(REG_EST_ROUNDS, 0, '1, "EST_ROUNDS");
      expect_read(REG_BAND_VALID, 0, '1, "BAND_VALID");
      for (address = 0; address < 'h120; address++)
        send(request(OP_READ, 0, 0, address));
      for (address = 0; address < 'h120; address++) begin
        if (address % 32 == 13)
          expect_read(address, 32'h0000_0001, 32'hFFFF_FFFB, $sformatf("lane %0d status", (address / 32) % 8));
        else
          expect_read(address, {16'h0000, coef_model[(address < 256) ? address : address % 32]}, '1,
                      $sformatf("index %0d of lane %0d", address % 32, (address / 32) % 8));
      end

      // read and write of every writable lane register
      for (address = 0; address < 256; address++)
        if (address % 32 != 13) begin
          written = next_random() & 32'h0000_FFFF;
          send(request(OP_WRITE, 0, 0, address));
          send(written);
          if (coef_is_register(address % 32))
            coef_model[address] = (address % 32 == 12) ? {13'h0000, written[2:0]} : written[15:0];
        end
      for (address = 0; address < 256; address++)
        if (address % 32 != 13)
          expect_reply(OP_WRITE, ST_OK, 0, address, $sformatf("WRITE %03h", address));
      for (address = 0; address < 256; address++)
        send(request(OP_READ, 0, 0, address));
      for (address = 0; address < 256; address++)
        if (address % 32 != 13)
          expect_read(address, {16'h0000, coef_is_register(address % 32) ? coef_model[address] : 16'h0000},
                      '1, $sformatf("index %0d of lane %0d after a write", address % 32, address / 32));
        else
          expect_read(address, 32'h0000_0001, 32'hFFFF_FFFB, $sformatf("lane %0d status", address / 32));

      // broadcast, then a lane write after it
      write_register(REG_BROADCAST + 9, 32'h0000_1234);
      write_register(32 * 5 + 9, 32'h0000_4321);
      for (int lane = 0; lane < 8; lane++)
        check_register(32 * lane + 9, (lane == 5) ? 32'h0000_4321 : 32'h0000_1234,
                       $sformatf("skew 1 of lane %0d after a broadcast", lane));
      check_register(REG_BROADCAST + 9, 32'h0000_1234, "broadcast read of skew 1");
      write_register(REG_BROADCAST + 12, 32'h0000_0000);

      // writes to status and read-only registers
      send(request(OP_WRITE, 0, 0, 32 * 3 + 13));
      send(32'h0000_FFFF);
      expect_reply(OP_WRITE, ST_ADDRESS, 0, 32 * 3 + 13, "WRITE lane status");
      foreach (read_only[i]) begin
        address = read_only[i];
        send(request(OP_WRITE, 0, 0, address));
        send(32'h5A5A_5A5A);
        expect_reply(OP_WRITE, ST_ADDRESS, 0, address, $sformatf("WRITE read-only %03h", address));
      end
      check_register(REG_ID, ID_VALUE, "ID after a write");
      check_register(REG_EST_ROUNDS, 0, "EST_ROUNDS after a write");
      check_register(REG_BAND_VALID, 0, "BAND_VALID after a write");

      // estimator registers, with clamping
      foreach (controls[i]) begin
        written = controls[i];
        write_register(REG_EST_CTRL, written);
        check_register(REG_EST_CTRL, est_ctrl_read(written), $sformatf("EST_CTRL after writing %h", written));
      end
      write_register(REG_EST_STEP, 32'h00AB_CDEF);
      check_register(REG_EST_STEP, 32'h00AB_CDEF, "EST_STEP");
      write_register(REG_EST_STEP, 32'h0001_0101);

      // addresses outside the map
      bad_addresses = '{'h120, 'h1FF, 'h203, 'h20F, 'h213, 'h21F, 'h221, 'h300, 'h8000, 'hFFFF};
      foreach (bad_addresses[i]) begin
        send(request(OP_READ, 0, 0, bad_addresses[i]));
        expect_reply(OP_READ, ST_ADDRESS, 0, bad_addresses[i], $sformatf("READ %04h", bad_addresses[i]));
        send(request(OP_WRITE, 0, 0, bad_addresses[i]));
        send(32'h0000_0001);
        expect_reply(OP_WRITE, ST_ADDRESS, 0, bad_addresses[i], $sformatf("WRITE %04h", bad_addresses[i]));
      end

      // unknown opcodes, with fields echoed
      foreach (unknown_opcodes[i]) begin
        address = 'h1000 * i + 'h0A5;
        send(request(unknown_opcodes[i], 5, 0, address));
        expect_reply(unknown_opcodes[i], ST_OPCODE, 0, address, $sformatf("opcode %0d", unknown_opcodes[i]));
      end

      // bad arguments
      send(request(OP_CAPTURE_READ, 0, 0, 0));
      expect_reply(OP_CAPTURE_READ, ST_ADDRESS, 0, 0, "CAPTURE_READ of 0 words");
      send(request(OP_CAPTURE_READ, 0, 129, 0));
      expect_reply(OP_CAPTURE_READ, ST_ADDRESS, 0, 0, "CAPTURE_READ of 129 words");
      send(request(OP_CAPTURE_READ, 0, 100, 2000));
      expect_reply(OP_CAPTURE_READ, ST_ADDRESS, 0, 2000, "CAPTURE_READ past word 2047");
      send(request(OP_CAPTURE_READ, 0, 1, 2048));
      expect_reply(OP_CAPTURE_READ, ST_ADDRESS, 0, 2048, "CAPTURE_READ from word 2048");
      simple_packet(OP_ESTIMATOR, 0, 0, ST_ADDRESS, "ESTIMATOR 0");
      simple_packet(OP_BAND_LOAD, 7, 0, ST_EMPTY, "BAND_LOAD of an empty band");

      // replies stalled until the requests back up
      reply_stall = 1;
      link_random = 0;
      for (int i = 0; i < 64; i++)
        send(request(OP_READ, 0, 0, 32 * (i % 8) + (i / 8)));
      wait_cycles(400);
      accepted = words_accepted;
      wait_cycles(200);
      held = link_queue.size();
      if (words_accepted != accepted || held == 0)
        report_error($sformatf("requests still taken while replies were stalled (%0d left)", held));
      else
        note($sformatf("replies stalled: %0d of 64 requests taken", 64 - held));
      link_random = 1;
      reply_stall = 0;
      for (int i = 0; i < 64; i++) begin
        address = 32 * (i % 8) + (i / 8);
        expect_read(address, {16'h0000, coef_model[address]}, '1, $sformatf("stalled READ %03h", address));
      end
      read_status(value);
      if (value[15:0] !== 16'h00FF)
        report_error($sformatf("STATUS %h at the end", value));
    endtask

    // -------------------------------------------------------------------------
    // capture
    // -------------------------------------------------------------------------

    static task automatic run_capture();
      int          low;
      int          high;
      int          first;
      int          accepted;
      logic [31:0] status;
      logic [31:0] saved [8];
      int          shown;
      start_up("workload", 1);
      acquire_stream();
      track_frames(20);

      // arm, arm again, read while running
      send(request(OP_CAPTURE_ARM, 0, 0, 0));
      accepted = edge_count;
      send(request(OP_CAPTURE_ARM, 0, 0, 0));
      send(request(OP_CAPTURE_READ, 0, 4, 0));
      send(request(OP_READ, 0, 0, REG_STATUS));
      expect_reply(OP_CAPTURE_ARM, ST_OK, 0, 0, "CAPTURE_ARM");
      low = floor_div(accepted - 8 - lane_latency, 2);
      high = floor_div(last_reply_edge - lane_latency, 2) + 1;
      expect_reply(OP_CAPTURE_ARM, ST_BUSY, 0, 0, "CAPTURE_ARM while capturing");
      expect_reply(OP_CAPTURE_READ, ST_BUSY, 0, 0, "CAPTURE_READ while capturing");
      expect_read(REG_STATUS, 32'h0001_00FF, 32'h0003_FFFF, "STATUS while capturing");
      begin
        int start;
        start = edge_count;
        forever begin
          read_status(status);
          if (status[17] === 1'b1)
            break;
          if (status[16] !== 1'b1)
            report_error($sformatf("STATUS %h during a capture", status));
          if (edge_count - start > 2000) begin
            report_error("capture not done 2000 ck_core cycles after CAPTURE_ARM");
            break;
          end
          wait_cycles(16);
        end
      end
      if (status[16] !== 1'b0)
        report_error($sformatf("STATUS %h when the capture is done", status));
      read_capture(0, CAPTURE_WORDS);
      first = capture_alignment(low - 4, high + 4, 128);
      if (first < 0) begin
        first = capture_alignment(low - 4, high + 4, 1);
        if (first < 0)
          report_error($sformatf("captured frame 0 matches lane_out at no frame from %0d to %0d",
                                 low - 4, high + 4));
        else
          report_error($sformatf("capture from frame %0d matches lane_out only in part", first));
        shown = 0;
        for (int s = 0; s < 4096 && shown < 6; s++)
          if (first >= 0 && captured_sample(s) != lane_sample(32 * first + s)) begin
            report_error($sformatf("captured sample %0d (frame %0d ring %0d) is %0d, expected %0d", s, s / 32,
                                   s % 32, captured_sample(s), lane_sample(32 * first + s)));
            shown++;
          end
      end else begin
        note($sformatf("capture holds frames %0d to %0d", first, first + 127));
        if (first < low || first > high)
          report_error($sformatf("capture started at frame %0d, expected %0d to %0d", first, low, high));
      end

      // a short read at an odd place agrees
      for (int i = 0; i < 8; i++)
        saved[i] = capture_words[1037 + i];
      send(request(OP_CAPTURE_READ, 0, 3, 1038));
      expect_reply(OP_CAPTURE_READ, ST_OK, 3, 1038, "CAPTURE_READ of 3 words");
      for (int i = 0; i < reply_data.size(); i++)
        if (reply_data[i] !== saved[i + 1])
          report_error($sformatf("capture word %0d reads %h, earlier %h", 1038 + i, reply_data[i], saved[i + 1]));

      // a second capture clears done
      send(request(OP_CAPTURE_ARM, 0, 0, 0));
      accepted = edge_count;
      send(request(OP_READ, 0, 0, REG_STATUS));
      expect_reply(OP_CAPTURE_ARM, ST_OK, 0, 0, "second CAPTURE_ARM");
      low = floor_div(accepted - 8 - lane_latency, 2);
      high = floor_div(last_reply_edge - lane_latency, 2) + 1;
      expect_read(REG_STATUS, 32'h0001_00FF, 32'h0003_FFFF, "STATUS after the second CAPTURE_ARM");
      wait_cycles(300);
      read_status(status);
      if (status[17:16] !== 2'b10)
        report_error($sformatf("STATUS %h after the second capture", status));
      read_capture(1920, 128);
      read_capture(0, 64);
      first = capture_alignment(low - 4, high + 4, 2);
      if (first < 0)
        report_error("second capture matches lane_out at no frame");
      else
        for (int s = 3840; s < 4096; s++)
          if (captured_sample(s) != lane_sample(32 * first + s))
            report_error($sformatf("second capture sample %0d is %0d, expected %0d", s, captured_sample(s),
                                   lane_sample(32 * first + s)));
      track_frames(20);
    endtask

    // -------------------------------------------------------------------------
    // bands
    // -------------------------------------------------------------------------

    static function automatic int band_line(int band, string edge_name);
      return meta_int(case_name, $sformatf("band_%0d_%s", band, edge_name), -1);
    endfunction

    // The bench keeps the lane values at each store, since a band holds
    // whatever the lanes held then, and lane 0's taps for all lanes.
    static task automatic store_band(int band, output int cycles);
      int start;
      send(request(OP_BAND_STORE, band, 0, 0));
      start = edge_count;
      while (link_queue.size() > 0 && edge_count - start < REPLY_TIMEOUT)
        @(core_tick);
      start = edge_count;
      expect_reply(OP_BAND_STORE, ST_OK, 0, 0, $sformatf("BAND_STORE %0d", band));
      cycles = last_reply_edge - start;
      band_image[band] = coef_model;
    endtask

    static function automatic void load_band_model(int band);
      for (int address = 0; address < 256; address++)
        if (address % 32 < 12)
          coef_model[address] = band_image[band][address];
        else if (address % 32 >= 16 && address % 32 < 16 + taps_k)
          coef_model[address] = band_image[band][address % 32];
    endfunction

    static task automatic clear_lanes(logic [15:0] value);
      for (int index = 0; index < 16 + taps_k; index++)
        if (index != 13 && coef_is_register(index) && index != 12) begin
          send(request(OP_WRITE, 0, 0, REG_BROADCAST + index));
          send({16'h0000, value});
        end
      for (int index = 0; index < 16 + taps_k; index++)
        if (index != 13 && coef_is_register(index) && index != 12) begin
          expect_reply(OP_WRITE, ST_OK, 0, REG_BROADCAST + index, "clearing write");
          note_write(REG_BROADCAST + index, {16'h0000, value});
        end
    endtask

    static task automatic run_bands();
      logic [31:0] value;
      int          band;
      int          stream_band;
      int          overwritten;
      int          cycles;
      int          store_min;
      int          store_max;
      int          start;
      int          hit;
      start_up("bands", 0);
      if (case_name != $sformatf("bands_t%0d", diff_taps)) begin
        report_error($sformatf("no bands_t%0d case", diff_taps));
        return;
      end
      stream_band = meta_int(case_name, "stream_band", -1);
      if (meta_int(case_name, "bands", 0) != 16 || stream_band < 0 || stream_band > 15
          || band_line(0, "first") != 0 || band_line(15, "last") != coef_lines - 1) begin
        report_error($sformatf("%s: meta.txt does not describe 16 bands over %0d coefficient lines",
                               case_name, coef_lines));
        return;
      end

      // load of a band never stored changes nothing
      clear_lanes(16'h1357);
      simple_packet(OP_BAND_LOAD, stream_band, 0, ST_EMPTY, "BAND_LOAD of an empty band");
      check_coefs("after loading an empty band");

      // store the 16 sets of the case
      store_min = REPLY_TIMEOUT;
      store_max = 0;
      for (band = 0; band < 16; band++) begin
        program_lines(band_line(band, "first"), band_line(band, "last"));
        store_band(band, cycles);
        store_min = (cycles < store_min) ? cycles : store_min;
        store_max = (cycles > store_max) ? cycles : store_max;
        check_register(REG_BAND_VALID, (32'h1 << (band + 1)) - 1, "BAND_VALID");
      end
      note($sformatf("BAND_STORE takes %0d to %0d ck_core cycles from request to reply", store_min, store_max));

      // overwrite one band with a later store of other values
      overwritten = (stream_band + 4) % 16;
      clear_lanes(16'h0F0F);
      store_band(overwritten, cycles);

      // reload in another order, clearing the lanes in between
      for (int i = 0; i < 16; i++) begin
        band = (7 * i + 3) % 16;
        clear_lanes(16'(i * 16'h1111));
        simple_packet(OP_BAND_LOAD, band, 0, ST_OK, $sformatf("BAND_LOAD %0d", band));
        load_band_model(band);
        check_coefs($sformatf("band %0d", band));
      end

      // a write right behind a load lands on the loaded values
      send(request(OP_BAND_LOAD, 2, 0, 0));
      send(request(OP_WRITE, 0, 0, 32 * 6 + 5));
      send(32'h0000_2468);
      expect_reply(OP_BAND_LOAD, ST_OK, 0, 0, "BAND_LOAD 2");
      expect_reply(OP_WRITE, ST_OK, 0, 32 * 6 + 5, "WRITE after BAND_LOAD");
      load_band_model(2);
      coef_model[32 * 6 + 5] = 16'h2468;
      check_coefs("write after a band load");
      check_register(REG_BAND_VALID, 32'h0000_FFFF, "BAND_VALID after every store");

      // stream of the case with its band loaded
      clear_lanes(16'h0000);
      simple_packet(OP_BAND_LOAD, stream_band, 0, ST_OK, $sformatf("BAND_LOAD %0d", stream_band));
      load_band_model(stream_band);
      check_coefs($sformatf("band %0d before the stream", stream_band));
      acquire_stream();
      start = frames_checked;
      track_frames(frames);
      stream_mode = STREAM_OFF;
      if (frames_checked - start < frames)
        report_error($sformatf("band %0d: %0d of %0d stream frames bit-exact", stream_band,
                               frames_checked - start, frames));
      else
        note($sformatf("band %0d: %0d stream frames bit-exact", stream_band, frames));

      // Core reset at a random point of a store, between a quarter and three
      // quarters of its shortest time, so the band is never complete.
      clear_lanes(16'h5A5A);
      send(request(OP_BAND_STORE, overwritten, 0, 0));
      start = edge_count;
      while (link_queue.size() > 0 && edge_count - start < REPLY_TIMEOUT)
        @(core_tick);
      hit = store_min / 4 + int'(next_random() % (store_min / 2 + 1));
      wait_cycles(hit);
      if (link_replies.size() != 0)
        report_error("BAND_STORE replied before the core reset that was to interrupt it");
      note($sformatf("core reset asserted %0d ck_core cycles into a BAND_STORE", hit));
      core_reset_cycle(40);
      check_register(REG_BAND_VALID, 32'h0000_0000, "BAND_VALID after a core reset during BAND_STORE");

      // every band now reads as empty and loads nothing
      clear_lanes(16'h3C3C);
      for (band = 0; band < 16; band++)
        simple_packet(OP_BAND_LOAD, band, 0, ST_EMPTY, $sformatf("BAND_LOAD %0d after the core reset", band));
      check_coefs("BAND_LOAD of every band after the core reset");
      check_register(REG_BAND_VALID, 32'h0000_0000, "BAND_VALID after loading empty bands");

      // a store after the reset loads back
      program_lines(band_line(stream_band, "first"), band_line(stream_band, "last"));
      store_band(stream_band, cycles);
      check_register(REG_BAND_VALID, 32'h1 << stream_band, "BAND_VALID after one store");
      clear_lanes(16'h0000);
      simple_packet(OP_BAND_LOAD, stream_band, 0, ST_OK, $sformatf("BAND_LOAD %0d after the core reset", stream_band));
      load_band_model(stream_band);
      check_coefs($sformatf("band %0d stored after the core reset", stream_band));
    endtask

    // -------------------------------------------------------------------------
    // estimator and collision
    // -------------------------------------------------------------------------

    // -------------------------------------------------------------------------
    // estimator prediction
    // -------------------------------------------------------------------------
    // With gains, skews and offsets at reset the vectors hold y = x = 4s, so
    // s and from it y for any coefficients follow from lane_out.hex.

    static function automatic int clamp(longint value, int low, int high);
      if (value < longint'(low))
        return low;
      if (value > longint'(high))
        return high;
      return int'(value);
    endfunction

    static function automatic int sign(longint value);
      return (value > 0) ? 1 : (value < 0) ? -1 : 0;
    endfunction

    static function automatic int est_x(int n);
      int ring;
      int v;
      ring = int'(n - 32 * floor_div(n, 32));
      v = lane_sample(n) / 4 * 8 - est_offset[ring];
      return clamp((longint'(v) * est_gain[ring] + 16384) >>> 15, -32768, 32767);
    endfunction

    static function automatic int est_y(int n);
      int     ring;
      int     difference;
      longint sum;
      int     d;
      ring = int'(n - 32 * floor_div(n, 32));
      sum = 0;
      for (int k = 1; k <= taps_k; k++) begin
        difference = est_x(n + k) - est_x(n - k);
        sum += longint'(sample16(model_taps[k - 1])) * longint'(difference);
      end
      d = clamp((sum + 8192) >>> 14, -32768, 32767);
      return clamp(longint'(est_x(n)) - ((longint'(est_skew[ring]) * d + 16384) >>> 15), -32768, 32767);
    endfunction

    static function automatic void est_round(logic [31:0] control, logic [31:0] step);
      longint sum1 [32];
      longint sum2 [32];
      longint products [32];
      longint total;
      longint prefix;
      int     y [33];
      int     interval;
      int     step_offset;
      int     step_gain;
      int     step_skew;
      for (int ring = 0; ring < 32; ring++) begin
        sum1[ring] = 0;
        sum2[ring] = 0;
        products[ring] = 0;
      end
      interval = 1 << ((control[11:8] < 7) ? 7 : int'(control[11:8]));

      // sampled frames
      for (int i = 0; i < (1 << ((control[15:12] < 4) ? 4 : (control[15:12] > 12) ? 12 : int'(control[15:12]))); i++) begin
        for (int r = 0; r < 33; r++)
          y[r] = est_y(32 * est_frame + r);
        est_last_frame = est_frame;
        for (int r = 0; r < 32; r++) begin
          sum1[r] += longint'(y[r]);
          sum2[r] += longint'(y[r]) * y[r];
          products[r] += longint'(y[r]) * y[r + 1];
        end
        est_frame += interval + (est_lfsr & 'h7F);
        est_lfsr = ((est_lfsr << 1) & 'h7E) | (((est_lfsr >> 6) ^ (est_lfsr >> 5)) & 1);
      end

      // sign steps
      step_offset = int'(step[7:0]);
      step_gain = int'(step[15:8]);
      step_skew = int'(step[23:16]);
      for (int r = 0; r < 32; r++)
        if (control[0] && !est_frozen[r])
          est_offset[r] = clamp(longint'(est_offset[r]) + step_offset * sign(sum1[r]), -32768, 32767);
      for (int r = 1; r < 32; r++)
        if (control[1] && !est_frozen[r] && !est_frozen[0])
          est_gain[r] = clamp(longint'(est_gain[r]) - step_gain * sign(sum2[r] - sum2[0]), 0, 65535);
      total = 0;
      for (int r = 0; r < 32; r++)
        total += products[r];
      prefix = 0;
      for (int j = 1; j < 32; j++) begin
        prefix += products[j - 1];
        if (control[2] && est_frozen == 0)
          est_skew[j] = clamp(longint'(est_skew[j]) - step_skew * sign(32 * prefix - j * total), -32768, 32767);
      end
    endfunction

    // Named in a function, since a conditional of string literals pads the
    // shorter one with spaces.
    static function automatic string coef_kind(int i);
      if (i < 32)
        return "offset";
      if (i < 64)
        return "gain";
      return "skew";
    endfunction

    // Predicted ring coefficients against the values read back, in the order
    // offsets, gains and skews of rings 0 to 31.
    static function automatic int est_mismatches(bit show);
      int expected;
      int count;
      count = 0;
      for (int i = 0; i < 96; i++) begin
        expected = (i < 32) ? est_offset[i] : (i < 64) ? est_gain[i - 32] : est_skew[i - 64];
        if ((expected & 'hFFFF) != seen_coefs[i]) begin
          if (show && count < 6)
            report_error($sformatf("%s of ring %0d reads %04h, predicted %04h",
                                   coef_kind(i), i % 32,
                                   seen_coefs[i], expected & 'hFFFF));
          count++;
        end
      end
      return count;
    endfunction

    static function automatic int ring_address(int kind, int ring);
      return 32 * (ring / 4) + 4 * kind + ring % 4;
    endfunction

    static task automatic read_ring_coefs();
      for (int i = 0; i < 96; i++)
        send(request(OP_READ, 0, 0, ring_address(i / 32, i % 32)));
      for (int i = 0; i < 96; i++) begin
        expect_reply(OP_READ, ST_OK, 1, ring_address(i / 32, i % 32), "READ ring coefficient");
        seen_coefs[i] = (reply_data.size() == 1) ? int'(reply_data[0][15:0]) : -1;
      end
    endtask

    // Runs one round from the coefficients read back after the last one, once
    // for each candidate first frame, and keeps the candidates whose result
    // is read back now. est_frames_left then holds the frames they would
    // sample next.
    static function automatic void est_filter(int round, int previous [96], bit show);
      int kept [$];
      int lasts [$];
      int best;
      int best_count;
      int misses;
      best = 0;
      best_count = 97;
      foreach (est_candidates[i]) begin
        est_load(previous, est_candidates[i]);
        est_round(est_ctrl_used[round], est_step_used[round]);
        misses = est_mismatches(0);
        if (misses == 0) begin
          kept.push_back(est_candidates[i]);
          lasts.push_back(est_frame);
        end
        if (misses < best_count) begin
          best_count = misses;
          best = est_candidates[i];
        end
      end
      if (kept.size() == 0 && show) begin
        report_error($sformatf("round %0d: no first sampled frame from %0d to %0d explains the coefficients; closest frame %0d with %0d of 96 differing",
                               round, est_candidates[0], est_candidates[est_candidates.size() - 1],
                               best, best_count));
        est_load(previous, best);
        est_round(est_ctrl_used[round], est_step_used[round]);
        void'(est_mismatches(1));
      end
      est_candidates = kept;
      est_frames_left = lasts;
    endfunction

    static function automatic void est_load(int values [96], int first);
      for (int ring = 0; ring < 32; ring++) begin
        est_offset[ring] = sample16(16'(values[ring]));
        est_gain[ring] = values[32 + ring];
        est_skew[ring] = sample16(16'(values[64 + ring]));
      end
      est_lfsr = est_lfsr_start;
      est_frame = first;
    endfunction

    static function automatic void est_truth_errors(output int offset, output int gain, output int skew);
      offset = 0;
      gain = 0;
      skew = 0;
      for (int r = 0; r < 32; r++) begin
        offset = max_int(offset, abs_int(sample16(16'(seen_coefs[r])) - sample16(truth_vec[r])));
        if (r > 0) begin
          gain = max_int(gain, abs_int(seen_coefs[32 + r] - int'(truth_vec[32 + r])));
          skew = max_int(skew, abs_int(sample16(16'(seen_coefs[64 + r])) - sample16(truth_vec[64 + r])));
        end
      end
    endfunction

    static function automatic int max_int(int a, int b);
      return (a > b) ? a : b;
    endfunction

    static function automatic int abs_int(int a);
      return (a < 0) ? -a : a;
    endfunction

    // Polls EST_ROUNDS and gives the edges of the last poll before the
    // target and of the poll that saw it.
    // Reads taps of random lanes back to back. They keep the coefficient
    // arbiter busy, so estimator steps wait for grants of varying length.
    static task automatic tap_reads(int count);
      int addresses [$];
      for (int i = 0; i < count; i++) begin
        addresses.push_back(32 * int'(next_random() % 8) + 16 + int'(next_random() % taps_k));
        send(request(OP_READ, 0, 0, addresses[i]));
      end
      foreach (addresses[i])
        expect_read(addresses[i], {16'h0000, coef_model[addresses[i]]}, '1,
                    $sformatf("tap %0d of lane %0d during estimation", addresses[i] % 32 - 15, addresses[i] / 32));
    endtask

    static task automatic wait_rounds(int target, int limit_cycles, output int before_edge,
                                      output int seen_edge);
      logic [31:0] value;
      int          start;
      start = edge_count;
      before_edge = edge_count;
      forever begin
        seen_edge = edge_count;
        read_register(REG_EST_ROUNDS, value);
        if (int'(value[15:0]) >= target)
          break;
        if (edge_count - start > limit_cycles) begin
          report_error($sformatf("EST_ROUNDS still %0d %0d ck_core cycles into round %0d",
                                 value[15:0], limit_cycles, target));
          break;
        end
        before_edge = seen_edge;
        if (busy_reads)
          tap_reads(16);
        else
          wait_cycles(100);
      end
      if (int'(value[15:0]) != target)
        report_error($sformatf("EST_ROUNDS reads %0d, expected %0d", value[15:0], target));
    endtask

    static function automatic int estimator_frame(int edge_index);
      return floor_div(edge_index - lane_latency, 2);
    endfunction

    // -------------------------------------------------------------------------
    // estimator
    // -------------------------------------------------------------------------

    static task automatic run_estimator();
      logic [31:0] control;
      logic [31:0] step;
      logic [31:0] changed_step;
      logic [31:0] value;
      int          previous [96];
      int          saved [$];
      int          rounds;
      int          round_cycles;
      int          before_edge;
      int          seen_edge;
      int          low;
      int          high;
      int          error_offset;
      int          error_gain;
      int          error_skew;
      int          start_frame;
      int          start_lead;
      start_up("estimator", 0);
      if (case_name != $sformatf("estimator_t%0d", diff_taps) || frames == 0) begin
        report_error($sformatf("the estimator run needs estimator_t%0d", diff_taps));
        return;
      end
      for (int n = 0; n < 32 * frames; n++)
        if (lane_sample(n) % 4 != 0) begin
          report_error($sformatf("%s lane_out sample %0d is not 4 s", case_name, n));
          return;
        end
      rounds = (estimator_rounds > 255) ? 255 : estimator_rounds;
      if ($sscanf(meta_text(case_name, "est_ctrl"), "%h", control) != 1)
        control = 32'h4707;
      if ($sscanf(meta_text(case_name, "est_step"), "%h", step) != 1)
        step = 32'h10_1010;
      round_cycles = 2 * (1 << int'(control[15:12])) * ((1 << int'(control[11:8])) + 127);
      acquire_stream();
      track_frames(20);
      stream_mode = STREAM_OFF;
      read_ring_coefs();
      previous = seen_coefs;
      est_truth_errors(error_offset, error_gain, error_skew);
      note($sformatf("errors against est_truth at reset: offset %0d gain %0d skew %0d",
                     error_offset, error_gain, error_skew));
      write_register(REG_EST_CTRL, control);
      write_register(REG_EST_STEP, step);

      // start, from some frame near the packet
      send(request(OP_ESTIMATOR, 0, 0, 1));
      low = estimator_frame(edge_count) - 8;
      start_frame = low + 8;
      expect_reply(OP_ESTIMATOR, ST_OK, 0, 1, "ESTIMATOR start");
      high = estimator_frame(last_reply_edge) + 24;
      est_candidates.delete();
      for (int frame = low; frame <= high; frame++)
        est_candidates.push_back(frame);
      est_lfsr_start = 'h7F;
      read_register(REG_STATUS, value);
      if (value[18] !== 1'b1)
        report_error($sformatf("STATUS %h with the estimator started", value));

      // Each round against the prediction. The step written after round 1
      // may apply from round 2 or round 3, so round 2 tries both. A run long
      // enough for the tolerances keeps the step they were set for.
      changed_step = (rounds < meta_int(case_name, "est_rounds", 128)) ? 32'h05_2309 : step;
      link_random = 1;
      busy_reads = 1;
      for (int round = 1; round <= rounds; round++) begin
        est_ctrl_used[round] = control;
        est_step_used[round] = (round >= 3) ? changed_step : step;
        wait_rounds(round, 2 * round_cycles + 4000, before_edge, seen_edge);
        if (round == 1)
          write_register(REG_EST_STEP, changed_step);
        read_ring_coefs();
        saved = est_candidates;
        est_filter(round, previous, round != 2);
        if (round == 2 && est_candidates.size() == 0) begin
          est_candidates = saved;
          est_step_used[round] = changed_step;
          est_filter(round, previous, 1);
          if (est_candidates.size() > 0)
            note("the step written during round 2 applied at the end of round 2");
        end
        if (est_candidates.size() == 0)
          break;
        note($sformatf("round %0d matches the prediction from first frame %0d (%0d candidates)",
                       round, est_candidates[0], est_candidates.size()));
        if (round == 1)
          start_lead = est_candidates[0] - start_frame;
        previous = seen_coefs;
        est_lfsr_start = est_lfsr;

        // next round: on schedule, or after the steps if they took longer
        est_candidates.delete();
        foreach (est_frames_left[i]) begin
          est_candidates.push_back(est_frames_left[i]);
          for (int frame = estimator_frame(before_edge) - 8; frame <= estimator_frame(seen_edge) + 16; frame++)
            if (frame > est_frames_left[i])
              est_candidates.push_back(frame);
        end
      end

      // stop at once
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");
      read_register(REG_STATUS, value);
      if (value[18] !== 1'b0)
        report_error($sformatf("STATUS %h with the estimator stopped", value));
      read_register(REG_EST_ROUNDS, value);
      wait_cycles(round_cycles + 1000);
      check_register(REG_EST_ROUNDS, value, "EST_ROUNDS after stop");
      read_ring_coefs();
      est_truth_errors(error_offset, error_gain, error_skew);
      note($sformatf("errors against est_truth after %0d rounds: offset %0d gain %0d skew %0d",
                     rounds, error_offset, error_gain, error_skew));
      if (rounds >= meta_int(case_name, "est_rounds", 128)) begin
        if (error_offset > meta_int(case_name, "tolerance_offset", 0)
            || error_gain > meta_int(case_name, "tolerance_gain", 0)
            || error_skew > meta_int(case_name, "tolerance_skew", 0))
          report_error("coefficients outside the tolerances of est_truth");
      end else begin
        note($sformatf("the tolerances of est_truth apply after %0d rounds, not checked",
                       meta_int(case_name, "est_rounds", 128)));
      end

      // Core reset in mid-round, then a first round from reset values. The
      // case holds y for reset coefficients, so the stream after the reset
      // must be zero until the lanes lock and then follow out.hex.
      write_register(REG_EST_CTRL, control);
      simple_packet(OP_ESTIMATOR, 0, 1, ST_OK, "ESTIMATOR start");
      wait_cycles(round_cycles / 4 + int'(next_random() % (round_cycles / 2)));
      start_recording();
      core_reset_cycle(40);
      check_register(REG_EST_ROUNDS, 0, "EST_ROUNDS after a core reset in mid-round");
      check_register(REG_EST_CTRL, 32'h0000_8707, "EST_CTRL after a core reset in mid-round");
      check_register(REG_EST_STEP, 32'h0001_0101, "EST_STEP after a core reset in mid-round");
      read_register(REG_STATUS, value);
      if (value[18] !== 1'b0)
        report_error($sformatf("STATUS %h after a core reset in mid-round", value));
      wait_locked(1000);
      acquire_stream();
      recording = 0;
      stream_mode = STREAM_OFF;
      while (record_edge.size() > 0 && record_edge[0] <= release_edge) begin
        void'(record_frame.pop_front());
        void'(record_edge.pop_front());
        void'(record_data.pop_front());
      end
      check_invalid_window(8'hFF, "after a core reset in mid-round");
      read_ring_coefs();
      for (int i = 0; i < 96; i++)
        if (seen_coefs[i] != int'(coef_reset_value(4 * (i / 32) + (i % 4))))
          report_error($sformatf("%s of ring %0d reads %04h after a core reset in mid-round", coef_kind(i), i % 32,
                                 seen_coefs[i]));
      previous = seen_coefs;
      write_register(REG_EST_CTRL, control);
      write_register(REG_EST_STEP, step);
      send(request(OP_ESTIMATOR, 0, 0, 1));
      low = estimator_frame(edge_count) - 8;
      expect_reply(OP_ESTIMATOR, ST_OK, 0, 1, "ESTIMATOR start after the core reset");
      high = estimator_frame(last_reply_edge) + 24;
      est_candidates.delete();
      for (int frame = low; frame <= high; frame++)
        est_candidates.push_back(frame);
      est_lfsr_start = 'h7F;
      est_ctrl_used[1] = control;
      est_step_used[1] = step;
      wait_rounds(1, 2 * round_cycles + 4000, before_edge, seen_edge);
      read_ring_coefs();
      est_filter(1, previous, 1);
      if (est_candidates.size() > 0)
        note($sformatf("first round after a core reset in mid-round matches the prediction from first frame %0d",
                       est_candidates[0]));
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");
      busy_reads = 0;
      link_random = 0;
      stop_in_update(control, step, start_lead, round_cycles);

      // streams with the estimated coefficients and with random sets
      stream_mode = STREAM_OFF;
      derived_stream("the estimated coefficients");
      for (int set = 0; set < 4; set++) begin
        random_coefs(set >= 2);
        derived_stream($sformatf("random coefficient set %0d", set));
      end
      zero_round(round_cycles);
      void'(load_case(case_name));
    endtask

    // Steps that the round from first would apply, in issue order (offsets
    // 0 to 31, gains and skews 1 to 31), against the values read back after
    // a stop. The steps granted before the stop must be a leading part of
    // that order and the rest dropped. Gives the count applied, or -1.
    static function automatic int stop_prefix(int previous [96], int first, logic [31:0] control,
                                              logic [31:0] step);
      int  predicted;
      int  applied;
      bit  dropped;
      est_load(previous, first);
      est_round(control, step);
      applied = 0;
      dropped = 0;
      for (int i = 0; i < 96; i++) begin
        predicted = ((i < 32) ? est_offset[i] : (i < 64) ? est_gain[i - 32] : est_skew[i - 64]) & 'hFFFF;
        if (predicted == previous[i])
          continue;
        if (seen_coefs[i] == predicted && !dropped)
          applied++;
        else if (seen_coefs[i] == previous[i])
          dropped = 1;
        else
          return -1;
      end
      return applied;
    endfunction

    // A core reset seeds the LFSR, so the frames of the round after the
    // next start follow from the lead seen at the first start. The stop is
    // timed to reach the estimator while the update of that round begins,
    // and the next whole round must still match its prediction.
    static task automatic stop_in_update(logic [31:0] control, logic [31:0] step, int lead,
                                         int round_cycles);
      int          previous [96];
      int          rounds_before;
      int          first;
      int          applied;
      int          found;
      int          low;
      int          high;
      int          before_edge;
      int          seen_edge;
      logic [31:0] value;
      core_reset_cycle(40);
      wait_locked(1000);
      wait_cycles(200);
      write_register(REG_EST_CTRL, control);
      write_register(REG_EST_STEP, step);
      read_ring_coefs();
      previous = seen_coefs;
      read_register(REG_EST_ROUNDS, value);
      rounds_before = int'(value[15:0]);
      est_lfsr_start = 'h7F;

      // stop as the update begins
      send(request(OP_ESTIMATOR, 0, 0, 1));
      first = estimator_frame(edge_count) + lead;
      expect_reply(OP_ESTIMATOR, ST_OK, 0, 1, "ESTIMATOR start before a stop in the update");
      est_load(previous, first);
      est_round(control, step);
      while (edge_count < 2 * est_last_frame + lane_latency + STOP_DELAY)
        @(core_tick);
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop as the update begins");
      check_register(REG_EST_ROUNDS, rounds_before, "EST_ROUNDS after a stop during the update");
      read_ring_coefs();
      found = -1;
      applied = -1;
      for (int frame = first - 4; frame <= first + 4 && found < 0; frame++) begin
        applied = stop_prefix(previous, frame, control, step);
        if (applied >= 0)
          found = frame;
      end
      if (found < 0)
        report_error($sformatf("stop during the update: the coefficients are not the steps of a round from frames %0d to %0d up to some step",
                               first - 4, first + 4));
      else
        note($sformatf("stop during the update of the round from frame %0d: %0d steps applied", found, applied));
      est_lfsr_start = est_lfsr;

      // the next round from a new start
      previous = seen_coefs;
      send(request(OP_ESTIMATOR, 0, 0, 1));
      low = estimator_frame(edge_count) - 8;
      expect_reply(OP_ESTIMATOR, ST_OK, 0, 1, "ESTIMATOR start after a stop during the update");
      high = estimator_frame(last_reply_edge) + 24;
      est_candidates.delete();
      for (int frame = low; frame <= high; frame++)
        est_candidates.push_back(frame);
      est_ctrl_used[1] = control;
      est_step_used[1] = step;
      wait_rounds(rounds_before + 1, 2 * round_cycles + 4000, before_edge, seen_edge);
      read_ring_coefs();
      est_filter(1, previous, 1);
      if (est_candidates.size() > 0)
        note($sformatf("round after a stop during the update matches the prediction from first frame %0d",
                       est_candidates[0]));
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");
    endtask

    // Gains of 0 make every x and y 0, so every sum and sign of a round is 0
    // and it issues no step.
    static task automatic zero_round(int round_cycles);
      int          previous [96];
      int          before_edge;
      int          seen_edge;
      int          changed;
      logic [31:0] value;
      stream_mode = STREAM_OFF;
      for (int index = 4; index < 8; index++)
        write_register(REG_BROADCAST + index, 0);
      read_ring_coefs();
      previous = seen_coefs;
      read_register(REG_EST_ROUNDS, value);
      simple_packet(OP_ESTIMATOR, 0, 1, ST_OK, "ESTIMATOR start with every gain 0");
      wait_rounds(int'(value[15:0]) + 1, 2 * round_cycles + 4000, before_edge, seen_edge);
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");
      read_ring_coefs();
      changed = 0;
      for (int i = 0; i < 96; i++)
        if (seen_coefs[i] != previous[i]) begin
          if (changed < 4)
            report_error($sformatf("round with every gain 0: %s of ring %0d moved from %04h to %04h",
                                   coef_kind(i), i % 32, previous[i], seen_coefs[i]));
          changed++;
        end
      if (changed == 0)
        note("round with every gain 0: no coefficient moved");
    endtask

    // Writes random ring coefficients, and random taps in every lane when
    // asked, after the bench model.
    static task automatic random_coefs(bit taps);
      for (int ring = 0; ring < 32; ring++) begin
        coef_model[ring_address(0, ring)] = 16'(int'(next_random() % 8192) - 4096);
        coef_model[ring_address(1, ring)] = 16'('h2000 + int'(next_random() % 'h4000));
        coef_model[ring_address(2, ring)] = 16'(int'(next_random() % 'h6000) - 'h3000);
      end
      for (int i = 0; i < 96; i++) begin
        send(request(OP_WRITE, 0, 0, ring_address(i / 32, i % 32)));
        send({16'h0000, coef_model[ring_address(i / 32, i % 32)]});
      end
      for (int i = 0; i < 96; i++)
        expect_reply(OP_WRITE, ST_OK, 0, ring_address(i / 32, i % 32), "WRITE of a random coefficient");
      if (taps)
        for (int k = 0; k < taps_k; k++) begin
          model_taps[k] = 16'(int'(next_random() % 'h8000) - 'h4000);
          write_register(REG_BROADCAST + 16 + k, {16'h0000, model_taps[k]});
        end
    endtask

    // Replaces out.hex with the decimated y of the coefficients read back,
    // computed from the case's y = 4 s, and checks one pass of the case.
    // Sums within 32 of a rounding step are counted, since a fault in a low
    // adder bit shows only there.
    static task automatic derived_stream(string what);
      int     window [46];
      longint sum;
      int     near_step;
      read_ring_coefs();
      est_load(seen_coefs, 0);
      near_step = 0;
      for (int frame = 0; frame < frames; frame++) begin
        for (int i = 0; i < 46; i++)
          window[i] = est_y(32 * (frame + frames) - 14 + i);
        for (int i = 0; i < 16; i++) begin
          sum = 0;
          for (int j = 0; j < 15; j++)
            sum += longint'(HALFBAND[j]) * window[2 * i + 14 - j];
          out_vec[frame][16*i +: 16] = saturate16(int'((sum + 16384) >>> 15));
          if (((sum + 16384) & 'h7FFF) < 32)
            near_step++;
        end
      end
      acquire_stream();
      track_frames(frames);
      stream_mode = STREAM_OFF;
      note($sformatf("stream with %s: %0d frames bit-exact, %0d sums near a rounding step",
                     what, frames, near_step));
    endtask

    // -------------------------------------------------------------------------
    // collision
    // -------------------------------------------------------------------------

    static function automatic bit step_apart(int seen, int written, int step);
      return seen == written || seen == ((written + step) & 'hFFFF) || seen == ((written - step) & 'hFFFF);
    endfunction

    static task automatic run_collision();
      logic [31:0] value;
      logic [31:0] rounds_before;
      logic [31:0] rounds_after;
      int          written;
      int          observed;
      int          stored [96];
      int          before_store [96];
      int          after_store [96];
      int          changed;
      int          tries;
      start_up("estimator", 0);
      write_register(REG_EST_CTRL, 32'h4701);
      write_register(REG_EST_STEP, 32'h00_0025);
      simple_packet(OP_ESTIMATOR, 0, 1, ST_OK, "ESTIMATOR start");

      // broadcast writes of offset 0 against the steps, each read back in all lanes
      observed = 0;
      read_register(REG_EST_ROUNDS, rounds_before);
      for (int i = 0; i < 4000; i++) begin
        written = (i * 'h6F + 'h100) & 'hFFFF;
        send(request(OP_WRITE, 0, 0, REG_BROADCAST));
        send(written);
        for (int lane = 0; lane < 8; lane++)
          send(request(OP_READ, 0, 0, 32 * lane));
        expect_reply(OP_WRITE, ST_OK, 0, REG_BROADCAST, "broadcast WRITE of offset 0");
        for (int lane = 0; lane < 8; lane++) begin
          expect_reply(OP_READ, ST_OK, 1, 32 * lane, "READ offset 0");
          if (reply_data.size() == 1 && !step_apart(int'(reply_data[0]), written, 'h25))
            report_error($sformatf("offset of ring %0d reads %h after a write of %h with steps of 25",
                                   4 * lane, reply_data[0], written));
          else if (reply_data.size() == 1 && int'(reply_data[0]) != written)
            observed++;
        end
        if (i % 64 == 63) begin
          read_register(REG_EST_ROUNDS, rounds_after);
          if (rounds_after[15:0] >= rounds_before[15:0] + 2)
            break;
        end
      end
      note($sformatf("%0d steps seen between a write and its read", observed));

      // band store against the steps: every stored value is the one before or after
      changed = 0;
      for (tries = 0; tries < 12 && changed == 0; tries++) begin
        read_ring_coefs();
        before_store = seen_coefs;
        read_register(REG_EST_ROUNDS, rounds_before);
        simple_packet(OP_BAND_STORE, 6, 0, ST_OK, "BAND_STORE 6");
        read_register(REG_EST_ROUNDS, rounds_after);
        read_ring_coefs();
        after_store = seen_coefs;
        for (int i = 0; i < 96; i++)
          if (before_store[i] != after_store[i])
            changed++;
        if (changed == 0)
          wait_cycles(1500);
      end
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");
      if (changed == 0)
        report_error("no estimator step fell across a band store");
      simple_packet(OP_BAND_LOAD, 6, 0, ST_OK, "BAND_LOAD 6");
      read_ring_coefs();
      stored = seen_coefs;
      for (int i = 0; i < 96; i++)
        if (stored[i] != before_store[i] && stored[i] != after_store[i])
          report_error($sformatf("band value %0d is %04h, before the store %04h, after %04h",
                                 i, stored[i], before_store[i], after_store[i]));
      note($sformatf("band store across %0d changing coefficients", changed));

      // write right behind a load with the estimator running
      simple_packet(OP_ESTIMATOR, 0, 1, ST_OK, "ESTIMATOR start");
      for (int i = 0; i < 20; i++) begin
        send(request(OP_BAND_LOAD, 6, 0, 0));
        send(request(OP_WRITE, 0, 0, 32 * 2 + 1));
        send(32'h0000_0800 + i);
        send(request(OP_READ, 0, 0, 32 * 2 + 1));
        expect_reply(OP_BAND_LOAD, ST_OK, 0, 0, "BAND_LOAD 6");
        expect_reply(OP_WRITE, ST_OK, 0, 32 * 2 + 1, "WRITE after BAND_LOAD");
        expect_reply(OP_READ, ST_OK, 1, 32 * 2 + 1, "READ after BAND_LOAD and WRITE");
        if (reply_data.size() == 1 && !step_apart(int'(reply_data[0]), 'h800 + i, 'h25))
          report_error($sformatf("offset of ring 9 reads %h after BAND_LOAD and a write of %h",
                                 reply_data[0], 'h800 + i));
        wait_cycles(200);
      end
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");

      // capture requests meet
      send(request(OP_CAPTURE_ARM, 0, 0, 0));
      send(request(OP_CAPTURE_ARM, 0, 0, 0));
      send(request(OP_CAPTURE_READ, 0, 1, 0));
      expect_reply(OP_CAPTURE_ARM, ST_OK, 0, 0, "CAPTURE_ARM");
      expect_reply(OP_CAPTURE_ARM, ST_BUSY, 0, 0, "CAPTURE_ARM while capturing");
      expect_reply(OP_CAPTURE_READ, ST_BUSY, 0, 0, "CAPTURE_READ while capturing");
      read_register(REG_STATUS, value);
      if (value[16] !== 1'b1)
        report_error($sformatf("STATUS %h while capturing", value));
    endtask


    // -------------------------------------------------------------------------
    // review
    // -------------------------------------------------------------------------

    static function automatic int est_round_cycles(logic [31:0] control);
      logic [31:0] used;
      used = est_ctrl_read(control);
      return 2 * (1 << int'(used[15:12])) * ((1 << int'(used[11:8])) + 127);
    endfunction

    // Next round: on schedule, or after the steps if they took longer
    static function automatic void next_candidates(int before_edge, int seen_edge);
      int lasts [$];
      bit taken [int];
      lasts = est_frames_left;
      est_candidates.delete();
      foreach (lasts[i]) begin
        taken[lasts[i]] = 1;
        for (int frame = estimator_frame(before_edge) - 8; frame <= estimator_frame(seen_edge) + 16; frame++)
          if (frame > lasts[i])
            taken[frame] = 1;
      end
      foreach (taken[frame])
        est_candidates.push_back(frame);
    endfunction

    // Holds the core reset while the slices switch to the case for KIND.
    static task automatic restart_with(string kind);
      stream_mode = STREAM_OFF;
      assert_core_reset();
      wait_cycles(20);
      pick_case(kind);
      wait_cycles(20);
      send(request(OP_READ, 0, 0, REG_ID));
      release_core_reset();
      expect_reply(OP_READ, ST_OK, 1, REG_ID, "READ ID after the core reset");
      first_ready_watch = 0;
      wait_locked(1000);
    endtask

    static task automatic review_entry();
      real shared_phase;
      shared_phase = smp_phase[2];

      // lanes 2 and 5 on one phase, released three ck_smp periods apart
      stream_mode = STREAM_OFF;
      rst_smp_n[2] = 1'b0;
      rst_smp_n[5] = 1'b0;
      wait_cycles(4);
      smp_phase[5] = shared_phase;
      note($sformatf("lanes 2 and 5 at %0.3f ns, released three ck_smp periods apart", shared_phase));
      wait_cycles(8);
      #(random_fraction() * period);
      rst_smp_n[2] = 1'b1;
      #(6.0 * period);
      rst_smp_n[5] = 1'b1;
      wait_cycles(20);
      wait_locked(1000);
      acquire_stream();
      track_frames(40);

      // lane 5 alone in mid-traffic
      stream_mode = STREAM_OFF;
      #(random_fraction() * 2.0 * period);
      rst_smp_n[5] = 1'b0;
      #(2.0 * period * real'(3 + seed % 9));
      rst_smp_n[5] = 1'b1;
      wait_cycles(20);
      wait_locked(1000);
      acquire_stream();
      track_frames(40);
    endtask

    // Resyncs on each of four ck_div2 cycles and core resets on each of four
    // ck_core edges of a ck_div4 period, with the stream checked after each.
    static task automatic review_phases();
      for (int phase = 0; phase < 4; phase++) begin
        wait_div2(phase + 1);
        resync_cycle();
        acquire_stream();
        track_frames(20);
      end
      for (int phase = 0; phase < 4; phase++) begin
        stream_mode = STREAM_OFF;
        while (edge_count % 4 != phase)
          @(core_tick);
        core_reset_cycle(40);
        wait_locked(1000);
        program_coefs();
        acquire_stream();
        track_frames(20);
      end
    endtask

    static task automatic review_coherent();
      logic [31:0] control;
      logic [31:0] step;
      int          rounds;
      int          tolerance;
      int          round_cycles;
      int          before_edge;
      int          seen_edge;
      int          worst;
      int          worst_ring;
      int          worst_seen;
      int          previous [96];
      int          low;
      int          high;
      int          first_frame;
      restart_with("coherent");
      if (case_name != $sformatf("coherent_t%0d", diff_taps)) begin
        report_error($sformatf("no coherent_t%0d case", diff_taps));
        return;
      end
      acquire_stream();
      track_frames(20);
      stream_mode = STREAM_OFF;
      if ($sscanf(meta_text(case_name, "est_ctrl"), "%h", control) != 1
          || $sscanf(meta_text(case_name, "est_step"), "%h", step) != 1) begin
        report_error($sformatf("%s gives no est_ctrl or est_step", case_name));
        return;
      end
      rounds = meta_int(case_name, "est_rounds", 0);
      tolerance = meta_int(case_name, "tolerance_offset_drift", 0);
      round_cycles = est_round_cycles(control);
      read_ring_coefs();
      previous = seen_coefs;
      write_register(REG_EST_CTRL, control);
      write_register(REG_EST_STEP, step);
      send(request(OP_ESTIMATOR, 0, 0, 1));
      low = estimator_frame(edge_count) - 8;
      expect_reply(OP_ESTIMATOR, ST_OK, 0, 1, "ESTIMATOR start");
      high = estimator_frame(last_reply_edge) + 24;
      est_candidates.delete();
      for (int frame = low; frame <= high; frame++)
        est_candidates.push_back(frame);
      est_lfsr_start = 'h7F;
      worst_seen = 0;
      for (int round = 1; round <= rounds; round++) begin
        est_ctrl_used[round] = control;
        est_step_used[round] = step;
        wait_rounds(round, 2 * round_cycles + 4000, before_edge, seen_edge);
        read_ring_coefs();
        for (int ring = 0; ring < 32; ring++)
          worst_seen = max_int(worst_seen, abs_int(sample16(16'(seen_coefs[ring]))));
        est_filter(round, previous, 1);
        if (est_candidates.size() == 0 || errors > 0)
          break;
        if (round == 1)
          first_frame = est_candidates[0];
        previous = seen_coefs;
        est_lfsr_start = est_lfsr;
        next_candidates(before_edge, seen_edge);
      end
      if (est_candidates.size() > 0)
        note($sformatf("coherent tone: every round as the update rules predict from first sampled frame %0d",
                       first_frame));
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");
      worst = 0;
      worst_ring = 0;
      for (int ring = 0; ring < 32; ring++)
        if (abs_int(sample16(16'(seen_coefs[ring]))) > worst) begin
          worst = abs_int(sample16(16'(seen_coefs[ring])));
          worst_ring = ring;
        end
      note($sformatf("coherent tone: largest offset %0d (ring %0d) after %0d rounds, %0d at any round, tolerance %0d",
                     worst, worst_ring, rounds, worst_seen, tolerance));
      if (tolerance <= 0 || worst > tolerance)
        report_error($sformatf("coherent tone: offset of ring %0d drifted to %0d after %0d rounds, tolerance %0d",
                               worst_ring, sample16(16'(seen_coefs[worst_ring])), rounds, tolerance));
      for (int i = 32; i < 96; i++)
        if (seen_coefs[i] != int'(coef_reset_value(4 * (i / 32) + (i % 4))))
          report_error($sformatf("coherent tone: %s of ring %0d moved to %04h with a step of 0",
                                 (i < 64) ? "gain" : "skew", i % 32, seen_coefs[i]));
    endtask

    static task automatic review_estimator_reset();
      logic [31:0] control;
      logic [31:0] step;
      logic [31:0] dirty_mask;
      int          previous [96];
      int          held_values [96];
      int          round_cycles;
      int          before_edge;
      int          seen_edge;
      int          low;
      int          high;
      int          kind;
      int          held_from;
      int          moved;
      int          moved_ring;
      int          moved_kind;
      int          steps [3];
      restart_with("estimator");
      if (case_name != $sformatf("estimator_t%0d", diff_taps)) begin
        report_error($sformatf("no estimator_t%0d case", diff_taps));
        return;
      end
      if ($sscanf(meta_text(case_name, "est_ctrl"), "%h", control) != 1
          || $sscanf(meta_text(case_name, "est_step"), "%h", step) != 1) begin
        report_error($sformatf("%s gives no est_ctrl or est_step", case_name));
        return;
      end
      steps = '{int'(step[7:0]), int'(step[15:8]), int'(step[23:16])};
      round_cycles = est_round_cycles(control);

      // ring coefficients at est_truth
      for (int i = 0; i < 96; i++) begin
        send(request(OP_WRITE, 0, 0, ring_address(i / 32, i % 32)));
        send({16'h0000, truth_vec[i]});
      end
      for (int i = 0; i < 96; i++)
        expect_reply(OP_WRITE, ST_OK, 0, ring_address(i / 32, i % 32), "WRITE of est_truth");
      read_ring_coefs();
      for (int i = 0; i < 96; i++)
        if (seen_coefs[i] != int'(truth_vec[i]))
          report_error($sformatf("coefficient %0d reads %04h after writing est_truth %04h", i, seen_coefs[i],
                                 truth_vec[i]));
      previous = seen_coefs;

      // Rings of lane 3 and those within K of them are excluded together.
      dirty_mask = '0;
      for (int ring = 12 - taps_k; ring <= 15 + taps_k; ring++)
        dirty_mask[ring] = 1'b1;

      write_register(REG_EST_CTRL, control);
      write_register(REG_EST_STEP, step);
      send(request(OP_ESTIMATOR, 0, 0, 1));
      low = estimator_frame(edge_count) - 8;
      expect_reply(OP_ESTIMATOR, ST_OK, 0, 1, "ESTIMATOR start");
      high = estimator_frame(last_reply_edge) + 24;
      est_candidates.delete();
      for (int frame = low; frame <= high; frame++)
        est_candidates.push_back(frame);
      est_lfsr_start = 'h7F;

      // Rounds 1 and 2 clean, lane 3 held from round 3 to 5, round 6 spans
      // the release and round 8 is clean again.
      held_from = 3;
      moved = 0;
      moved_ring = -1;
      moved_kind = 0;
      for (int round = 1; round <= 8; round++) begin
        est_ctrl_used[round] = control;
        est_step_used[round] = step;
        wait_rounds(round, 2 * round_cycles + 4000, before_edge, seen_edge);
        read_ring_coefs();
        if (round == held_from - 1)
          held_values = seen_coefs;

        if (round < held_from || round == 8)
          kind = ROUND_CLEAN;
        else if (round == held_from || round == 7)
          kind = ROUND_EITHER;
        else
          kind = ROUND_DIRTY;

        // the prediction, with the excluded rings frozen where the round saw the reset
        begin
          int saved [$];
          saved = est_candidates;
          est_frozen = (kind == ROUND_CLEAN) ? '0 : dirty_mask;
          est_filter(round, previous, kind != ROUND_EITHER);
          if (kind == ROUND_EITHER && est_candidates.size() == 0) begin
            est_candidates = saved;
            est_frozen = '0;
            est_filter(round, previous, 1);
          end
          if (est_candidates.size() == 0)
            note($sformatf("slice reset case: round %0d explained neither way", round));
          else if (est_frozen != 0)
            note($sformatf("slice reset case: round %0d as predicted with rings %0d to %0d excluded", round,
                           12 - taps_k, 15 + taps_k));
          else
            note($sformatf("slice reset case: round %0d as predicted with every ring included", round));
        end

        // no skew step in a round that saw invalid rings
        if (est_frozen != 0)
          for (int ring = 1; ring < 32; ring++)
            if (seen_coefs[64 + ring] != previous[64 + ring])
              report_error($sformatf("skew of ring %0d moved from %04h to %04h in round %0d, which saw lane 3 in reset",
                                     ring, previous[64 + ring], seen_coefs[64 + ring], round));
        est_frozen = '0;

        // Offsets and gains outside lane 3 against their values before the
        // reset. The neighbours' rings share lane 3's invalid frames and must
        // stay within two steps. Rings further away take a step in every round
        // by the update rules, so their largest move is reported only.
        if (round >= held_from && round <= 7)
          for (int i = 0; i < 64; i++)
            if ((i % 32) / 4 != 3 && dirty_mask[i % 32]
                && abs_int(sample16(16'(seen_coefs[i])) - sample16(16'(held_values[i]))) > 2 * steps[i / 32])
              report_error($sformatf("%s of ring %0d moved from %04h to %04h by round %0d, over two steps",
                                     coef_kind(i), i % 32, held_values[i], seen_coefs[i], round));
        if (round >= held_from && round <= 7)
          for (int i = 0; i < 64; i++)
            if ((i % 32) / 4 != 3 && abs_int(sample16(16'(seen_coefs[i])) - sample16(16'(held_values[i])))
                                     > moved * steps[i / 32]) begin
              moved = (abs_int(sample16(16'(seen_coefs[i])) - sample16(16'(held_values[i]))) + steps[i / 32] - 1)
                      / steps[i / 32];
              moved_ring = i % 32;
              moved_kind = i / 32;
            end

        if (est_candidates.size() == 0)
          break;
        previous = seen_coefs;
        est_lfsr_start = est_lfsr;
        next_candidates(before_edge, seen_edge);

        // lane 3 held through rounds 3 to 5
        if (round == held_from - 1) begin
          #(random_fraction() * 2.0 * period);
          rst_smp_n[3] = 1'b0;
          note($sformatf("lane 3 slice reset after round %0d", round));
        end
        if (round == 5) begin
          #(random_fraction() * 2.0 * period);
          rst_smp_n[3] = 1'b1;
          note("lane 3 slice reset released");
          wait_locked(1000);
        end
      end
      simple_packet(OP_ESTIMATOR, 0, 2, ST_OK, "ESTIMATOR stop");
      note($sformatf("slice reset case: offsets and gains outside lane 3 moved at most %0d steps from their values before the reset (%s of ring %0d)",
                     moved, coef_kind(32 * moved_kind), moved_ring));
    endtask

    static task automatic run_review();
      start_up("workload", 1);
      acquire_stream();
      track_frames(30);
      review_entry();
      review_phases();
      review_coherent();
      review_estimator_reset();
    endtask

    static task automatic finish_run();
      note($sformatf("%0d ck_div2_out rising edges, closest %0.4f ns apart", div2_rises, div2_spacing_min));
      if (latency_measurements > 0)
        $display("FIGURE latency_cycles %0d", latency);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  // ck_core and frame_sync. Outputs are sampled just before each edge and
  // inputs change just after it, so no update races the design.
  initial begin : core_clock
    real next_edge;
    ck_core = 1'b0;
    frame_sync = 1'b0;
    edge_count = -1;
    wait (bench_started);
    forever begin
      next_edge = bench::edge_time(edge_count + 1);
      #(next_edge - skew_in - $realtime);
      pre_cfg_in_ready = cfg_in_ready;
      pre_cfg_out_valid = cfg_out_valid;
      pre_cfg_out_data = cfg_out_data;
      #(next_edge - $realtime);
      ck_core = 1'b1;
      edge_count++;
      #(skew_out);
      frame_sync = (edge_count % 2 == 0);
      bench::core_edge();
      if (ck_div2_out === 1'b1)
        -> div2_tick;
      -> core_tick;
      #(next_edge + period / 2.0 - $realtime);
      ck_core = 1'b0;
    end
  end

  // One process a lane. Frame f's word is captured at phase_L after frame f's
  // reference edge and changes SLICE_HOLD_NS after that edge. A phase move
  // (only under slice reset) skips the frames whose edge would come too early.
  // Around a jittered edge the high time is cut to half the spacing.
  for (genvar lane = 0; lane < 8; lane++) begin : g_slice
    initial begin : slice_clock
      int  frame;
      real rise;
      real next_rise;
      ck_smp[lane] = 1'b0;
      slice_data[lane] = '0;
      frame = 0;
      wait (bench_started);
      forever begin
        while (bench::smp_edge_time(frame, lane) < $realtime + 0.05)
          frame++;
        slice_data[lane] = bench::slice_word(frame, lane);
        rise = bench::smp_edge_time(frame, lane);
        #(rise - $realtime);
        ck_smp[lane] = 1'b1;
        #(SLICE_HOLD_NS);
        frame++;
        while (bench::smp_edge_time(frame, lane) < $realtime + (bench::near_jitter(frame, lane) ? 0.05 : period))
          frame++;
        slice_data[lane] = bench::slice_word(frame, lane);
        next_rise = bench::smp_edge_time(frame, lane);
        if (next_rise - rise < 2.0 * period)
          #((rise + next_rise) / 2.0 - $realtime);
        else
          #(rise + period - $realtime);
        ck_smp[lane] = 1'b0;
      end
    end
  end

  // ck_tx runs on its own 1.0 ns period with an offset to ck_core.
  initial begin : tx_clock
    real next_edge;
    ck_tx = 1'b0;
    tx_in_data = '0;
    tx_edge_count = 0;
    wait (bench_started);
    forever begin
      next_edge = TX_OFFSET_NS + real'(tx_edge_count) * TX_PERIOD_NS;
      #(next_edge - $realtime);
      ck_tx = 1'b1;
      #(0.1);
      bench::tx_edge();
      tx_history[tx_edge_count % 4] = bench::random_wide();
      tx_in_data = tx_history[tx_edge_count % 4];
      tx_edge_count++;
      #(next_edge + TX_PERIOD_NS / 2.0 - $realtime);
      ck_tx = 1'b0;
    end
  end

  // Divided period never shortened. Only a rise from a known 0 is an edge:
  // until the first div_sync after power-up the dividers are unknown and the
  // forwarded clock toggles through X, which restarts the spacing.
  logic div2_level = 1'bx;

  always @(ck_div2_out) begin
    if (div2_level === 1'b0 && ck_div2_out === 1'b1) begin
      if (last_div2_rise >= 0.0) begin
        if ($realtime - last_div2_rise < div2_spacing_min)
          div2_spacing_min = $realtime - last_div2_rise;
        assert ($realtime - last_div2_rise >= 2.0 * period - DIV2_SLACK_NS)
        else bench::report_error($sformatf("ck_div2_out rose %0.4f ns after its previous rising edge",
                                           $realtime - last_div2_rise));
      end
      last_div2_rise = $realtime;
      div2_rises++;
    end else if ($isunknown(ck_div2_out)) begin
      last_div2_rise = -1.0;
    end
    div2_level = ck_div2_out;
  end

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin : main
    errors = 0;
    bench_started = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.94118;
    if (!$value$plusargs("rounds=%d", estimator_rounds))
      estimator_rounds = 6;
    random_state = 32'h1234_5678 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    t_zero = 2.0;
    skew_in = period * 0.05;
    skew_out = period * 0.1;

    // ports
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      rst_smp_n[lane] = 1'b0;
      smp_phase[lane] = 0.2 + 0.18 * lane;
      jitter_frame[lane] = -1;
      move_first[lane] = 0;
      move_last[lane] = -1;
    end
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // bench state
    frames = 0;
    coef_lines = 0;
    case_name = "";
    case_taps = 0;
    diff_taps = 8;
    taps_k = 4;
    lane_latency = 20;
    align_check = 0;
    last_div2_edge = -1;
    div2_count = 0;
    gap_count = 0;
    gap_cycles = 0;
    gap_edge = -1;
    last_div2_rise = -1.0;
    div2_spacing_min = 1.0e9;
    div2_rises = 0;
    core_reset_watch = 1;
    core_reset_div2_edges = 0;
    outputs_defined = 0;
    out_valid_armed = 0;
    out_valid_waiting = 0;
    out_valid_deadline = 0;
    link_random = 0;
    reply_stall = 0;
    reply_was_stalled = 0;
    words_accepted = 0;
    last_reply_edge = -1;
    first_ready_watch = 0;
    first_ready_edge = -1;
    first_accept_edge = -1;
    stream_mode = STREAM_OFF;
    latency = -1;
    latency_measurements = 0;
    frames_checked = 0;
    first_check_edge = -1;
    last_check_edge = -1;
    frames_valid = 0;
    recording = 0;
    tx_state = TX_ASSERTING;
    tx_edges_in_state = 0;
    tx_zero_seen = 0;
    tx_exact_count = 0;
    tx_window_check = 0;
    tx_low_edges = 0;
    tx_zero_edges = 0;
    pre_cfg_in_ready = 1'b0;
    pre_cfg_out_valid = 1'b0;
    pre_cfg_out_data = '0;
    est_frozen = '0;
    busy_reads = 0;
    bench::reset_coef_model();
    bench::set_phases(0);

    case (test_name)
      "estimator", "collision": void'(bench::load_case("estimator_t8"));
      default: void'(bench::load_case("workload_t8"));
    endcase
    case (test_name)
      "estimator": watchdog_ns = 100000.0 + 15000.0 * estimator_rounds;
      "collision": watchdog_ns = 200000.0;
      "bands":     watchdog_ns = 200000.0;
      "review":    watchdog_ns = 500000.0;
      "reset_slice": watchdog_ns = 120000.0;
      default:     watchdog_ns = 60000.0;
    endcase
    bench_started = 1;
    fork
      begin
        #(watchdog_ns);
        bench::report_error($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
        bench::finish_run();
      end
    join_none

    case (test_name)
      "workload":    bench::run_workload();
      "reset_core":  bench::run_reset_core();
      "reset_slice": bench::run_reset_slice();
      "reset_tx":    bench::run_reset_tx();
      "resync":      bench::run_resync();
      "phase_sweep": bench::run_phase_sweep();
      "link":        bench::run_link();
      "collision":   bench::run_collision();
      "capture":     bench::run_capture();
      "estimator":   bench::run_estimator();
      "bands":       bench::run_bands();
      "review":      bench::run_review();
      default:       bench::report_error($sformatf("unknown test %s", test_name));
    endcase
    if (tx_exact_count == 0)
      bench::report_error("through-bus never carried a word");
    bench::finish_run();
  end

endmodule
