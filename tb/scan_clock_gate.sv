// ============================================================================
// scan_clock_gate.sv    Model of the kit's integrated clock gate
// ============================================================================

// The enable is latched while CLK is low. The build renames this module
// for every gate cell that a netlist uses.

module CLOCK_GATE_CELL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_q;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
