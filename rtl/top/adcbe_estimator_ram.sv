// ============================================================================
// adcbe_estimator_ram.sv  Estimator accumulator macro, 64 words of 48 bits
// ============================================================================

module adcbe_estimator_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [47:0] write_data
);

  // Sums need 48 bits, the top 16 of each word stay 0
  logic [15:0] unused_read_bits;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out ({unused_read_bits, read_data}),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

endmodule
