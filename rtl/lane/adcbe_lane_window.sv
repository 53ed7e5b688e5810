// ============================================================================
// adcbe_lane_window.sv  Neighbour alignment and tap differences
// ============================================================================

module adcbe_lane_window
  import adcbe_pkg::*;
#(
  parameter int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD
) (
  input  logic                                 ck_core,
  input  logic                                 core_rst,
  input  logic [2:0]                           lane_index,
  input  logic [1:0][15:0]                     x,
  input  logic [1:0]                           x_valid,
  input  logic                                 x_tag,
  input  logic [nbr_width(DIFF_TAPS)-1:0]      west_word,
  input  logic [nbr_width(DIFF_TAPS)-1:0]      east_word,
  output logic [1:0][DIFF_TAPS/2-1:0][16:0]    diff,
  output logic [1:0][15:0]                     centre,
  output logic [1:0]                           centre_valid,
  output logic                                 centre_tag
);

  localparam int TAPS  = DIFF_TAPS / 2;
  localparam int PAIRS = (TAPS + 1) / 2;

  // Cycles from the gain stage output of a pair to the cycle in which its
  // window is complete. Lane 7 waits for ring 0 of the next frame from lane
  // 0, and above 8 taps for the relayed rings of the lane after that.
  localparam int DELAY = (TAPS > 4) ? 5 : 3;

  localparam int OWN_LAST  = DELAY + 1;
  localparam int WEST_LAST = DELAY + PAIRS - 1;
  localparam int EAST_LAST = DELAY;

  // --------------------------------------------------------------------------
  // Wrap flags
  // --------------------------------------------------------------------------

  // Lane 0 takes its west samples one frame earlier and lane 7 its east
  // samples one frame later. Relayed samples also wrap for lanes 1 and 6.
  logic west_wrap_q;
  logic east_wrap_q;

  always_ff @(posedge ck_core) begin
    west_wrap_q <= lane_index == 3'd0;
    east_wrap_q <= lane_index == 3'd7;
  end

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  // Index 0 of each line is its input, the own pair from the gain stage or
  // the link input flops.
  logic [34:0] own_line  [1:OWN_LAST];
  logic [33:0] west_line [1:WEST_LAST];
  logic [33:0] east_line [1:EAST_LAST];
  logic [34:0] own_q     [OWN_LAST+1];
  logic [33:0] west_q    [WEST_LAST+1];
  logic [33:0] east_q    [EAST_LAST+1];

  always_comb begin
    own_q[0]  = {x_tag, x_valid[1], x[1], x_valid[0], x[0]};
    west_q[0] = west_word[33:0];
    east_q[0] = east_word[33:0];
    for (int i = 1; i <= OWN_LAST; i++) begin
      own_q[i] = own_line[i];
    end
    for (int i = 1; i <= WEST_LAST; i++) begin
      west_q[i] = west_line[i];
    end
    for (int i = 1; i <= EAST_LAST; i++) begin
      east_q[i] = east_line[i];
    end
  end

  always_ff @(posedge ck_core) begin
    for (int i = 1; i <= OWN_LAST; i++) begin
      own_line[i] <= own_q[i-1];
    end
    for (int i = 1; i <= WEST_LAST; i++) begin
      west_line[i] <= west_q[i-1];
    end
    for (int i = 1; i <= EAST_LAST; i++) begin
      east_line[i] <= east_q[i-1];
    end
  end

  logic tag;

  assign tag = own_q[DELAY][34];

  // --------------------------------------------------------------------------
  // Window of pairs around the current pair
  // --------------------------------------------------------------------------

  // Slot s is pair s counted from the lane's rings 4L, 4L+1 (slot 0): slots
  // 0 and 1 are own, 2 and 3 east, -1 and -2 west, 4 and -3 relayed. When
  // the current pair is rings 4L+2, 4L+3 every position moves up one slot.
  logic [16:0] window [4*PAIRS+2];

  if (PAIRS == 3) begin : g_far
    logic        far_west_wrap_q;
    logic        far_east_wrap_q;
    logic [16:0] far_west_line [1:3];
    logic [16:0] far_east_line [1:3];
    logic [16:0] far_west_q    [4];
    logic [16:0] far_east_q    [4];

    always_ff @(posedge ck_core) begin
      far_west_wrap_q <= lane_index <= 3'd1;
      far_east_wrap_q <= lane_index >= 3'd6;
    end

    always_comb begin
      far_west_q[0] = west_word[50:34];
      far_east_q[0] = east_word[50:34];
      for (int i = 1; i < 4; i++) begin
        far_west_q[i] = far_west_line[i];
        far_east_q[i] = far_east_line[i];
      end
    end

    always_ff @(posedge ck_core) begin
      for (int i = 1; i < 4; i++) begin
        far_west_line[i] <= far_west_q[i-1];
        far_east_line[i] <= far_east_q[i-1];
      end
    end

    // Position -3 with rings 4L+0,1 current is the relayed west pair, the
    // nearer ring first on the link. Position +3 with rings 4L+2,3 current
    // is the relayed east pair, again the nearer ring first.
    logic [33:0] far_west_pair;
    logic [33:0] far_east_pair;

    assign far_west_pair = far_west_wrap_q ? {far_west_q[3], far_west_q[2]} : {far_west_q[1], far_west_q[0]};
    assign far_east_pair = far_east_wrap_q ? {far_east_q[0], far_east_q[1]} : {far_east_q[2], far_east_q[3]};

    assign window[0] = tag ? west_q[west_wrap_q ? DELAY + 2 : DELAY][16:0] : far_west_pair[16:0];
    assign window[1] = tag ? west_q[west_wrap_q ? DELAY + 2 : DELAY][33:17] : far_west_pair[33:17];
    assign window[4*PAIRS]   = tag ? far_east_pair[16:0] : east_q[east_wrap_q ? DELAY - 4 : DELAY - 2][16:0];
    assign window[4*PAIRS+1] = tag ? far_east_pair[33:17] : east_q[east_wrap_q ? DELAY - 4 : DELAY - 2][33:17];
  end

  // Positions -2 to +2 with rings 4L+0,1 current (a) and 4L+2,3 current (b)
  logic [33:0] position_a [-2:2];
  logic [33:0] position_b [-2:2];

  assign position_a[-2] = west_q[west_wrap_q ? DELAY + 1 : DELAY - 1];
  assign position_a[-1] = west_q[west_wrap_q ? DELAY : DELAY - 2];
  assign position_a[0]  = own_q[DELAY][33:0];
  assign position_a[1]  = own_q[DELAY - 1][33:0];
  assign position_a[2]  = east_q[east_wrap_q ? DELAY - 3 : DELAY - 1];

  assign position_b[-2] = west_q[west_wrap_q ? DELAY + 1 : DELAY - 1];
  assign position_b[-1] = own_q[DELAY + 1][33:0];
  assign position_b[0]  = own_q[DELAY][33:0];
  assign position_b[1]  = east_q[east_wrap_q ? DELAY - 2 : DELAY];
  assign position_b[2]  = east_q[east_wrap_q ? DELAY - 3 : DELAY - 1];

  for (genvar p = -2; p <= 2; p++) begin : g_pair
    logic [33:0] pair;

    assign pair = tag ? position_b[p] : position_a[p];
    assign window[2 * (p + PAIRS)]     = pair[16:0];
    assign window[2 * (p + PAIRS) + 1] = pair[33:17];
  end

  // --------------------------------------------------------------------------
  // Tap differences
  // --------------------------------------------------------------------------

  localparam int CENTRE = 2 * PAIRS;

  logic [1:0][TAPS-1:0][16:0] diff_q;
  logic [1:0][15:0]           centre_q;
  logic [1:0]                 centre_valid_q;
  logic                       centre_tag_q;

  for (genvar i = 0; i < 2; i++) begin : g_sample
    logic [TAPS:0] used_valid;

    assign used_valid[0] = window[CENTRE + i][16];

    for (genvar k = 1; k <= TAPS; k++) begin : g_tap
      logic [16:0] later;
      logic [16:0] earlier;

      assign later         = window[CENTRE + i + k];
      assign earlier       = window[CENTRE + i - k];
      assign used_valid[k] = later[16] && earlier[16];

      always_ff @(posedge ck_core) begin
        diff_q[i][k-1] <= 17'($signed(later[15:0])) - 17'($signed(earlier[15:0]));
      end
    end

    always_ff @(posedge ck_core) begin
      centre_q[i] <= window[CENTRE + i][15:0];
    end

    always_ff @(posedge ck_core) begin
      if (core_rst) begin
        centre_valid_q[i] <= 1'b0;
      end else begin
        centre_valid_q[i] <= &used_valid;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    centre_tag_q <= tag;
  end

  assign diff         = diff_q;
  assign centre       = centre_q;
  assign centre_valid = centre_valid_q;
  assign centre_tag   = centre_tag_q;

endmodule
