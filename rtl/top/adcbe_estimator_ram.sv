// ============================================================================
// adcbe_estimator_ram.sv  Estimator accumulator macro, 64 words of 48 bits
// ============================================================================

module adcbe_estimator_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [47:0] write_data
);

  // The two macros stand at opposite ends of the die. Every macro pin is
  // registered beside its macro, so a read returns its word three cycles
  // after read_enable and a write lands one cycle late.

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [47:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q  <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q  <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q  <= read_address;
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Sums need 48 bits, the top 16 of each word stay 0
  logic [15:0] unused_read_bits;
  logic [47:0] rd_out;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out ({unused_read_bits, rd_out}),
    .wclk      (clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  ({16'd0, write_data_q}),
    .wmask_in  ({64{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // One read strobe for each half of the word
  logic [1:0]  read_q;
  logic [47:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= {2{read_enable_q}};
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (read_q[half]) begin
        read_data_q[24 * half +: 24] <= rd_out[24 * half +: 24];
      end
    end
  end

  assign read_data = read_data_q;

endmodule
