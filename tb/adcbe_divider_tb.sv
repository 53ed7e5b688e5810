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

  initial begin
    foreach (last_div2[i]) last_div2[i] = -100.0;
  end

  // Divided periods never shorter than nominal once the phase is known. At
  // power-up the counters are unknown until the first div_sync, and the gate
  // outputs toggle through X, which is not a clock edge.
  for (genvar i = 0; i < 9; i++) begin : g_period
    always @(posedge div2[i]) begin
      if ($isunknown(phase[i])) begin
        last_div2[i] = -100.0;
      end else if ($realtime - last_div2[i] < 2.0 * CORE_PERIOD - 0.001) begin
        $display("ERROR %0.3f ns: divider %0d ck_div2 edges %0.3f ns apart", $realtime, i, $realtime - last_div2[i]);
        errors++;
      end
      last_div2[i] = $realtime;
    end
  end

  always @(posedge div4) begin
    if ($isunknown(phase[8])) begin
      last_div4 = -100.0;
    end else if ($realtime - last_div4 < 4.0 * CORE_PERIOD - 0.001) begin
      $display("ERROR %0.3f ns: ck_div4 edges %0.3f ns apart", $realtime, $realtime - last_div4);
      errors++;
    end
    last_div4 = $realtime;
  end

  // Same phase in all nine, phase 0 on frame reference edges
  always @(negedge ck_core) begin
    if (settled) begin
      for (int i = 0; i < 9; i++) begin
        if ($isunknown(phase[i]) || phase[i] !== phase[8]) begin
          $display("ERROR %0.3f ns: divider %0d phase %b, top divider %b", $realtime, i, phase[i], phase[8]);
          errors++;
        end
      end
      if ($isunknown({cfg_in_ready, cfg_out_valid, out_valid})) begin
        $display("ERROR %0.3f ns: control output unknown", $realtime);
        errors++;
      end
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
    core_cycles(30);
    settled = 1'b1;
    check_point("after reset");

    // Resyncs at shifted phases of ck_div4
    for (int shift = 0; shift < 4; shift++) begin
      core_cycles(shift);
      settled = 1'b0;
      send_resync();
      core_cycles(30);
      settled = 1'b1;
      check_point($sformatf("after resync %0d", shift));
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

    if (aligned < 100) begin
      $display("ERROR only %0d aligned ck_div2 edges seen", aligned);
      errors++;
    end
    if (errors == 0) begin
      $display("DIVIDERS PASS: nine dividers in one phase after reset and four resyncs, %0d aligned edges", aligned);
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
