// ============================================================================
// adcbe_profile_ram.sv  Profile store macro, 256 words of 64 bits
// ============================================================================

module adcbe_profile_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Every macro pin is registered beside the macro, so a read returns its
  // word three cycles after enable and a write lands one cycle late.

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [63:0] rd_out;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (rd_out)
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // One read strobe for each half of the word
  logic [1:0]  read_q;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= {2{enable_q && !write_q}};
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (read_q[half]) begin
        read_data_q[32 * half +: 32] <= rd_out[32 * half +: 32];
      end
    end
  end

  assign read_data = read_data_q;

endmodule
