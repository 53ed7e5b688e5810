// ============================================================================
// adcbe_estimator_sampler.sv  Frame capture at random intervals for the estimator
// ============================================================================

module adcbe_estimator_sampler (
  input  logic         ck_core,
  input  logic         core_rst,

  // Lane samples
  input  logic         frame_phase,
  input  logic [255:0] smp,
  input  logic [15:0]  smp_valid,

  // Estimator side (ck_div4)
  input  logic         accept,
  input  logic         restart,
  input  logic         frame_taken,
  input  logic [3:0]   interval_log2,
  output logic         frame_ready,

  // Ring r in [16r+15:16r], ring 0 of the next frame in [527:512]
  output logic [527:0] samples,
  output logic [32:0]  samples_valid
);

  // ------------------------------------------------------------------------
  // Interval
  // ------------------------------------------------------------------------

  // The next frame is taken 2^D + R frames after the last one, R from a
  // 7-bit LFSR (x^7 + x^6 + 1). R < 2^D, so the sum is a plain OR.
  logic [6:0]  lfsr_q;
  logic [15:0] wait_q;
  logic [15:0] interval;
  logic        restart_seen_q;
  logic [1:0]  step_q;
  logic        frame_start;
  logic        sample_now;

  assign interval    = (16'd1 << interval_log2) | {9'd0, lfsr_q};
  assign frame_start = !frame_phase;
  assign sample_now  = frame_start && (step_q == 2'd0) && (wait_q[15:1] == 15'd0) && accept
                       && (frame_taken == frame_ready) && (restart == restart_seen_q);

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      lfsr_q         <= 7'h7F;
      wait_q         <= 16'd0;
      restart_seen_q <= 1'b0;
      step_q         <= 2'd0;
      frame_ready    <= 1'b0;
    end else begin
      if (restart != restart_seen_q) begin
        restart_seen_q <= restart;
        wait_q         <= 16'd0;
      end else if (sample_now) begin
        wait_q <= interval;
        lfsr_q <= {lfsr_q[5:0], lfsr_q[6] ^ lfsr_q[5]};
      end else if (frame_start && (wait_q != 16'd0)) begin
        wait_q <= wait_q - 16'd1;
      end

      case (step_q)
        2'd0: begin
          if (sample_now) begin
            step_q <= 2'd1;
          end
        end
        2'd1: begin
          step_q <= 2'd2;
        end
        default: begin
          step_q      <= 2'd0;
          frame_ready <= !frame_ready;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Capture, rings 4L and 4L+1 then 4L+2 and 4L+3, then ring 0
  // ------------------------------------------------------------------------

  always_ff @(posedge ck_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (sample_now) begin
        samples[64 * lane +: 32]         <= smp[32 * lane +: 32];
        samples_valid[4 * lane +: 2]     <= smp_valid[2 * lane +: 2];
      end
      if (step_q == 2'd1) begin
        samples[64 * lane + 32 +: 32]    <= smp[32 * lane +: 32];
        samples_valid[4 * lane + 2 +: 2] <= smp_valid[2 * lane +: 2];
      end
    end
    if (step_q == 2'd2) begin
      samples[527:512]  <= smp[15:0];
      samples_valid[32] <= smp_valid[0];
    end
  end

endmodule
