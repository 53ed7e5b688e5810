// ============================================================================
// scan_dut_top.sv       Top netlist with its lanes in shift mode
// ============================================================================

// scan_clk reaches every register through the clock muxes. The functional
// clocks and inputs are held at 0 and the resets released.

module scan_dut #(
  parameter int CHAINS = 56
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  adcbe u_top (
    .ck_core       (1'b0),
    .ck_tx         (1'b0),
    .ck_smp0       (1'b0),
    .ck_smp1       (1'b0),
    .ck_smp2       (1'b0),
    .ck_smp3       (1'b0),
    .ck_smp4       (1'b0),
    .ck_smp5       (1'b0),
    .ck_smp6       (1'b0),
    .ck_smp7       (1'b0),
    .rst_core_n    (1'b1),
    .rst_tx_n      (1'b1),
    .rst_smp0_n    (1'b1),
    .rst_smp1_n    (1'b1),
    .rst_smp2_n    (1'b1),
    .rst_smp3_n    (1'b1),
    .rst_smp4_n    (1'b1),
    .rst_smp5_n    (1'b1),
    .rst_smp6_n    (1'b1),
    .rst_smp7_n    (1'b1),
    .frame_sync    (1'b0),
    .slice0_data   ('0),
    .slice1_data   ('0),
    .slice2_data   ('0),
    .slice3_data   ('0),
    .slice4_data   ('0),
    .slice5_data   ('0),
    .slice6_data   ('0),
    .slice7_data   ('0),
    .cfg_in_data   ('0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (),
    .cfg_out_data  (),
    .cfg_out_valid (),
    .cfg_out_ready (1'b1),
    .out_data      (),
    .out_valid     (),
    .ck_div2_out   (),
    .tx_in_data    ('0),
    .tx_out_data   (),
    .scan_clk      (clock),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
