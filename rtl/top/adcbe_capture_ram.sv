// ============================================================================
// adcbe_capture_ram.sv  Capture buffer SRAM macro
// ============================================================================

module adcbe_capture_ram (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macros sit in the shoulders, far from the logic that drives and reads
  // them. Every macro pin is registered here so that the placer keeps these
  // flops beside the macro and no path runs macro to far logic in one cycle.
  // A read therefore returns its word three cycles after ce.

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [127:0] rd_out;

  fakeram_256x128 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // Loaded only after a read, so it holds the word and never takes the
  // macro's undefined output after an idle cycle
  // One read strobe for each 32-bit slot keeps the load of each strobe to
  // the slot's bank of flops
  logic [3:0]   read_q;
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= {4{ce_q && !we_q}};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (read_q[slot]) begin
        rdata_q[32 * slot +: 32] <= rd_out[32 * slot +: 32];
      end
    end
  end

  assign rdata = rdata_q;

endmodule
