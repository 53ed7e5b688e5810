// ============================================================================
// adcbe_pkg.sv          Shared constants and sizing functions
// ============================================================================

package adcbe_pkg;

  // Differentiator length of this build, even, 6 to 12. It sets the lane
  // default, which the top takes unchanged because a hardened lane is
  // instantiated without a parameter override.
  localparam int DIFF_TAPS_BUILD  = 12;

  // Array size
  localparam int LANES            = 8;
  localparam int RINGS            = 32;
  localparam int RINGS_PER_LANE   = 4;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS  = 10;
  localparam int SCAN_CHAINS      = 58;

  // Sample widths
  localparam int RING_WORD_W      = 13;
  localparam int SAMPLE_W         = 16;

  // Cycles from a frame reference edge to the first half of that frame on smp_out
  function automatic int lane_latency(int diff_taps);
    return (diff_taps <= 8) ? 20 : 22;
  endfunction

  // Neighbour link width, ceil(K/2) samples with a valid bit each
  function automatic int nbr_width(int diff_taps);
    return 17 * ((diff_taps / 2 + 1) / 2);
  endfunction

endpackage
