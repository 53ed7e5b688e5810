// ============================================================================
// decimator_compare_tb.sv  Release 1.0 and current decimator side by side
// ============================================================================

module decimator_compare_tb;

  logic         ck_core = 1'b0;
  logic         ck_div2;
  logic         phase = 1'b0;
  logic         core_rst = 1'b1;
  logic         div2_open = 1'b0;
  logic [255:0] lane_smp = '0;
  logic [255:0] smp = '0;
  logic [127:0] z_release;
  logic [127:0] z_current;
  logic [255:0] out_release;
  logic [255:0] out_current;
  logic         valid_release;
  logic         valid_current;

  always #5 ck_core = ~ck_core;

  // ck_div2 rises at the end of every cycle in which phase is 1, as the
  // divider gate gives it
  always @(negedge ck_core) div2_open <= phase;
  assign ck_div2 = ck_core & div2_open;

  // Designs
  release_1_0_decimator u_release (
    .ck_core (ck_core),
    .phase   (phase),
    .smp     (smp),
    .z       (z_release)
  );

  release_1_0_output_stage u_release_out (
    .ck_core   (ck_core),
    .ck_div2   (ck_div2),
    .core_rst  (core_rst),
    .z         (z_release),
    .out_data  (out_release),
    .out_valid (valid_release)
  );

  adcbe_decimator u_current (
    .ck_core  (ck_core),
    .phase    (phase),
    .lane_smp (lane_smp),
    .smp      (smp),
    .z        (z_current)
  );

  adcbe_output_stage u_current_out (
    .ck_core   (ck_core),
    .ck_div2   (ck_div2),
    .core_rst  (core_rst),
    .z         (z_current),
    .out_data  (out_current),
    .out_valid (valid_current)
  );

  // Stimulus
  // Random lane words, with full-scale values now and then so that the
  // saturation is reached, and the gather one cycle behind the lanes.
  int cycle = 0;

  always @(posedge ck_core) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 8; lane++) begin
      for (int half = 0; half < 2; half++) begin
        case ($urandom_range(9))
          0:       lane_smp[32 * lane + 16 * half +: 16] <= 16'h7fff;
          1:       lane_smp[32 * lane + 16 * half +: 16] <= 16'h8000;
          default: lane_smp[32 * lane + 16 * half +: 16] <= 16'($urandom);
        endcase
      end
    end
    smp   <= lane_smp;
    phase <= ~phase;
    if (cycle == 4) begin
      core_rst <= 1'b0;
    end
  end

  // Comparison
  // Every frame from the first whose history is all random is compared.
  int frames = 0;
  int mismatches = 0;
  int saturated = 0;

  always @(posedge ck_div2) begin
    if (cycle > 40) begin
      frames++;
      for (int word = 0; word < 16; word++) begin
        if (out_release[16 * word +: 16] inside {16'h7fff, 16'h8000}) begin
          saturated++;
        end
      end
      if (out_current !== out_release || valid_current !== valid_release) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("MISMATCH cycle %0d release %h current %h", cycle, out_release, out_current);
        end
      end
    end
  end

  initial begin
    #400000;
    $display("COMPARE %0d frames, %0d mismatches, %0d saturated samples", frames, mismatches,
             saturated);
    if (frames < 1000 || saturated == 0) begin
      $error("too few frames or no saturated sample");
    end else if (mismatches != 0) begin
      $error("current decimator differs from release 1.0");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
