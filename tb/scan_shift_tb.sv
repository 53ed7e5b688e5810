// ============================================================================
// scan_shift_tb.sv      Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 6;

  localparam int EXTRA_BITS = 64;
  localparam int MAX_CYCLES = 4096;

  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clock = !clock;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table: bit 20 inverted, bits 19:0 length
  // --------------------------------------------------------------------------

  logic [23:0] chain_words [CHAINS];
  int          lengths     [CHAINS];
  bit          inverted    [CHAINS];
  bit          pattern     [CHAINS][MAX_CYCLES];

  string chain_file;
  int    cycles;
  int    checked;
  int    errors;

  initial begin
    if (!$value$plusargs("table=%s", chain_file)) begin
      $error("SCAN FAIL: no chain table given (+table=FILE)");
      $finish;
    end
    $readmemh(chain_file, chain_words);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain]  = chain_words[chain][19:0];
      inverted[chain] = chain_words[chain][20];
      if (lengths[chain] + EXTRA_BITS > cycles)
        cycles = lengths[chain] + EXTRA_BITS;
    end
    if (cycles > MAX_CYCLES || cycles == EXTRA_BITS) begin
      $error("SCAN FAIL: chain table %s is empty or too long", chain_file);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1, 0);

    // Shift
    // A bit taken on rising edge m leaves the chain after rising edge
    // m + length - 1, so it is compared at the falling edge after that.
    checked = 0;
    errors  = 0;
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - lengths[chain] + 1;
        if (first >= 0) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][first] ^ inverted[chain])) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][first] ^ inverted[chain]);
          end
        end
      end
    end

    if (errors > 0)
      $error("SCAN FAIL: %0d of %0d bits wrong over %0d chains", errors, checked, CHAINS);
    else
      $display("SCAN PASS: %0d bits over %0d chains in %0d cycles", checked, CHAINS, cycles);
    $finish;
  end

endmodule
