// ============================================================================
// adcbe_divider_tb.sv   Four-state check of the nine dividers
// ============================================================================

`timescale 1ns/1ps

module adcbe_divider_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 0.94118;
  localparam real TX_PERIOD   = 1.0;
  localparam real SMP_PHASE   = 0.9;

  logic ck_core    = 1'b0;
  logic frame_sync = 1'b0;
  logic ck_tx      = 1'b0;
  logic [7:0] ck_smp = '0;

  always #(CORE_PERIOD / 2.0) ck_core = !ck_core;
  always #(TX_PERIOD / 2.0)   ck_tx   = !ck_tx;

  // frame_sync is high in every second ck_core cycle
  always @(posedge ck_core) begin
    #0.1;
    frame_sync <= !frame_sync;
  end

  // ck_smp edges fall SMP_PHASE after each reference edge
  always @(posedge ck_core) begin
    if (frame_sync) begin
      #(SMP_PHASE);
      ck_smp <= '1;
      #(CORE_PERIOD);
      ck_smp <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_core_n    = 1'b0;
  logic [7:0]   rst_smp_n     = '0;
  logic         rst_tx_n      = 1'b0;
  logic [31:0]  cfg_in_data   = '0;
  logic         cfg_in_valid  = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic [255:0] out_data;
  logic         out_valid;
  logic         ck_div2_out;
  logic [383:0] tx_out_data;
  logic [57:0]  scan_out;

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
    .slice0_data   ('0),
    .slice1_data   ('0),
    .slice2_data   ('0),
    .slice3_data   ('0),
    .slice4_data   ('0),
    .slice5_data   ('0),
    .slice6_data   ('0),
    .slice7_data   ('0),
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
    .cfg_out_ready (1'b1),
    .ck_tx         (ck_tx),
    .rst_tx_n      (rst_tx_n),
    .tx_in_data    ('0),
    .tx_out_data   (tx_out_data),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Divider taps
  // --------------------------------------------------------------------------

  wire [1:0] phase [9];
  wire       div2  [9];

  assign phase[0] = dut.u_lane0.u_divider.phase_q;
  assign phase[1] = dut.u_lane1.u_divider.phase_q;
  assign phase[2] = dut.u_lane2.u_divider.phase_q;
  assign phase[3] = dut.u_lane3.u_divider.phase_q;
  assign phase[4] = dut.u_lane4.u_divider.phase_q;
  assign phase[5] = dut.u_lane5.u_divider.phase_q;
  assign phase[6] = dut.u_lane6.u_divider.phase_q;
  assign phase[7] = dut.u_lane7.u_divider.phase_q;
  assign phase[8] = dut.u_clock_reset.u_divider.phase_q;

  assign div2[0] = dut.u_lane0.u_divider.ck_div2;
  assign div2[1] = dut.u_lane1.u_divider.ck_div2;
  assign div2[2] = dut.u_lane2.u_divider.ck_div2;
  assign div2[3] = dut.u_lane3.u_divider.ck_div2;
  assign div2[4] = dut.u_lane4.u_divider.ck_div2;
  assign div2[5] = dut.u_lane5.u_divider.ck_div2;
  assign div2[6] = dut.u_lane6.u_divider.ck_div2;
  assign div2[7] = dut.u_lane7.u_divider.ck_div2;
  assign div2[8] = dut.u_clock_reset.u_divider.ck_div2;

  wire div4 = dut.u_clock_reset.u_divider.ck_div4;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int  errors   = 0;
  int  aligned  = 0;
  bit  settled  = 1'b0;
  real last_div2 [9];
  real last_div4 = -100.0;

  // Period record
  int  div2_periods  = 0;
  real div2_shortest = 1.0e9;
  real div2_longest  = 0.0;
  int  div4_periods  = 0;
  real div4_shortest = 1.0e9;
  real div4_longest  = 0.0;
  int  restarts [9];
  int  phase_cycles  = 0;
  int  phase_errors  = 0;

  initial begin
    foreach (last_div2[i]) last_div2[i] = -100.0;
    foreach (restarts[i]) restarts[i] = 0;
  end

  // Divided periods never shorter than nominal once the phase is known. At
  // power-up the counters are unknown until the first div_sync, and the gate
  // outputs toggle through X, which is not a clock edge. A period longer than
  // nominal is a restart after div_sync. The simulator rounds each half of
  // ck_core to 1 ps, so a nominal ck_div2 period is 1.884 ns.
  for (genvar i = 0; i < 9; i++) begin : g_period
    always @(posedge div2[i]) begin
      if ($isunknown(phase[i])) begin
        last_div2[i] = -100.0;
      end else if (last_div2[i] >= 0.0) begin
        if ($realtime - last_div2[i] < 2.0 * CORE_PERIOD - 0.001) begin
          $display("ERROR %0.3f ns: divider %0d ck_div2 edges %0.3f ns apart", $realtime, i, $realtime - last_div2[i]);
          errors++;
        end
        if ($realtime - last_div2[i] > 2.5 * CORE_PERIOD) begin
          restarts[i]++;
        end
        div2_periods++;
        div2_shortest = ($realtime - last_div2[i] < div2_shortest) ? $realtime - last_div2[i] : div2_shortest;
        div2_longest  = ($realtime - last_div2[i] > div2_longest)  ? $realtime - last_div2[i] : div2_longest;
      end
      last_div2[i] = $realtime;
    end
  end

  always @(posedge div4) begin
    if ($isunknown(phase[8])) begin
      last_div4 = -100.0;
    end else if (last_div4 >= 0.0) begin
      if ($realtime - last_div4 < 4.0 * CORE_PERIOD - 0.001) begin
        $display("ERROR %0.3f ns: ck_div4 edges %0.3f ns apart", $realtime, $realtime - last_div4);
        errors++;
      end
      div4_periods++;
      div4_shortest = ($realtime - last_div4 < div4_shortest) ? $realtime - last_div4 : div4_shortest;
      div4_longest  = ($realtime - last_div4 > div4_longest)  ? $realtime - last_div4 : div4_longest;
    end
    last_div4 = $realtime;
  end

  // Same phase in all nine, phase 0 on frame reference edges
  always @(negedge ck_core) begin
    if (settled) begin
      phase_cycles++;
      for (int i = 0; i < 9; i++) begin
        if ($isunknown(phase[i]) || phase[i] !== phase[8]) begin
          $display("ERROR %0.3f ns: divider %0d phase %b, top divider %b", $realtime, i, phase[i], phase[8]);
          errors++;
          phase_errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Watched from the fourth ck_div2 edge of the power-up reset to the end,
  // through every resync and the second reset. A change is checked when it
  // happens, because ck_div2_out is low at every ck_core falling edge even
  // when its gate is unknown.
  wire [3:0] control = {cfg_in_ready, cfg_out_valid, out_valid, ck_div2_out};

  bit  control_watched = 1'b0;
  int  control_edges   = 0;
  int  control_cycles  = 0;
  int  control_unknown = 0;
  real control_from    = 0.0;
  real release_time    = 0.0;

  always @(posedge div2[8]) begin
    if (!control_watched && !$isunknown(phase[8])) begin
      control_edges++;
      if (control_edges == 4) begin
        control_watched = 1'b1;
        control_from    = $realtime;
      end
    end
  end

  always @(control or control_watched) begin
    if (control_watched && $isunknown(control)) begin
      $display("ERROR %0.3f ns: control output unknown, cfg_in_ready %b cfg_out_valid %b out_valid %b ck_div2_out %b",
               $realtime, cfg_in_ready, cfg_out_valid, out_valid, ck_div2_out);
      errors++;
      control_unknown++;
    end
  end

  always @(negedge ck_core) begin
    if (control_watched) begin
      control_cycles++;
    end
  end

  // frame_sync changes 0.1 ns after the edge that starts its cycle
  always @(posedge div2[8]) begin
    #0.2;
    if (settled) begin
      if (frame_sync !== 1'b1) begin
        $display("ERROR %0.3f ns: ck_div2 edge outside a frame reference cycle", $realtime);
        errors++;
      end else begin
        aligned++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge ck_core);
  endtask

  task automatic send_resync();
    @(posedge ck_div2_out);
    #0.1;
    cfg_in_data  = 32'h8000_0000;
    cfg_in_valid = 1'b1;
    do @(posedge ck_div2_out); while (cfg_in_ready !== 1'b1);
    #0.1;
    cfg_in_valid = 1'b0;
  endtask

  task automatic check_point(string name);
    core_cycles(40);
    $display("INFO %0.3f ns: %s, phases %b %b %b %b %b %b %b %b %b", $realtime, name,
             phase[0], phase[1], phase[2], phase[3], phase[4], phase[5], phase[6], phase[7], phase[8]);
  endtask

  initial begin
    core_cycles(3);
    #0.3;
    rst_smp_n = '1;
    rst_tx_n  = 1'b1;
    core_cycles(40);
    #0.2;
    rst_core_n = 1'b1;
    release_time = $realtime;
    core_cycles(30);
    settled = 1'b1;
    check_point("after reset");

    // Resyncs at shifted phases of ck_div4, each restarting every divider once
    for (int shift = 0; shift < 4; shift++) begin
      int earlier [9];
      earlier = restarts;
      core_cycles(shift);
      settled = 1'b0;
      send_resync();
      core_cycles(30);
      settled = 1'b1;
      check_point($sformatf("after resync %0d", shift));
      for (int i = 0; i < 9; i++) begin
        if (restarts[i] != earlier[i] + 1) begin
          $display("ERROR resync %0d restarted divider %0d %0d times", shift, i, restarts[i] - earlier[i]);
          errors++;
        end
      end
    end

    // Core reset asserted and released off the frame edge
    core_cycles(7);
    #0.37;
    settled = 1'b0;
    rst_core_n = 1'b0;
    core_cycles(41);
    #0.21;
    rst_core_n = 1'b1;
    core_cycles(30);
    settled = 1'b1;
    check_point("after second reset");

    // Summary of the three properties
    $display("PHASE   nine dividers compared on %0d ck_core cycles after reset, four resyncs and a second reset, %0d mismatches",
             phase_cycles, phase_errors);
    $display("PHASE   top ck_div2 on a frame reference edge %0d times", aligned);
    $display("PERIOD  ck_div2 of nine dividers: %0d periods, shortest %0.3f ns, longest %0.3f ns, %0d restarts each",
             div2_periods, div2_shortest, div2_longest, restarts[8]);
    $display("PERIOD  ck_div4: %0d periods, shortest %0.3f ns, longest %0.3f ns", div4_periods, div4_shortest, div4_longest);
    $display("CONTROL cfg_in_ready cfg_out_valid out_valid ck_div2_out watched for %0d ck_core cycles from %0.3f ns, reset released at %0.3f ns, %0d unknown",
             control_cycles, control_from, release_time, control_unknown);

    // Too few samples is a failure, not a pass
    if (aligned < 100) begin
      $display("ERROR only %0d aligned ck_div2 edges seen", aligned);
      errors++;
    end
    if (phase_cycles < 200) begin
      $display("ERROR phases compared on only %0d cycles", phase_cycles);
      errors++;
    end
    if (div2_periods < 1800 || div4_periods < 100) begin
      $display("ERROR only %0d ck_div2 and %0d ck_div4 periods measured", div2_periods, div4_periods);
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      if (restarts[i] != restarts[8]) begin
        $display("ERROR divider %0d restarted %0d times, top divider %0d", i, restarts[i], restarts[8]);
        errors++;
      end
    end
    if (!control_watched || control_from > release_time || control_cycles < 400) begin
      $display("ERROR control outputs not watched from the power-up reset on");
      errors++;
    end
    if (errors == 0) begin
      $display("DIVIDERS PASS: one phase after reset and each resync, no short divided period, no unknown control output");
    end else begin
      $display("DIVIDERS FAIL: %0d errors", errors);
      $error("divider check failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("DIVIDERS FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
