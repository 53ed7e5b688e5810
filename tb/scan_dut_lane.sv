// ============================================================================
// scan_dut_lane.sv      Lane netlist in shift mode
// ============================================================================

// The shift clock enters on ck_core, which the lane also muxes onto its
// slice clock root. Functional inputs are held at 0.

module scan_dut #(
  parameter int CHAINS = 6
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  adcbe_lane u_lane (
    .ck_smp       (1'b0),
    .ring_data    ('0),
    .smp_rst_n    (1'b1),
    .ck_core      (clock),
    .core_rst     (1'b0),
    .div_sync     (1'b0),
    .coef_we      (1'b0),
    .coef_re      (1'b0),
    .coef_addr    ('0),
    .coef_data    ('0),
    .coef_rdata   (),
    .smp_out      (),
    .stat_valid   (),
    .stat_locked  (),
    .stat_guard   (),
    .nbr_west_in  ('0),
    .nbr_west_out (),
    .nbr_east_in  ('0),
    .nbr_east_out (),
    .lane_index   ('0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
