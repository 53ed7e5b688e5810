// ============================================================================
// adcbe_lane_link.sv    Neighbour link flops and relays
// ============================================================================

module adcbe_lane_link
  import adcbe_pkg::*;
#(
  parameter int DIFF_TAPS = adcbe_pkg::DIFF_TAPS_BUILD
) (
  input  logic                            ck_core,
  input  logic                            x_tag,
  input  logic [33:0]                     east_pair,
  input  logic [33:0]                     west_pair,
  input  logic [nbr_width(DIFF_TAPS)-1:0] nbr_west_in,
  output logic [nbr_width(DIFF_TAPS)-1:0] nbr_west_out,
  input  logic [nbr_width(DIFF_TAPS)-1:0] nbr_east_in,
  output logic [nbr_width(DIFF_TAPS)-1:0] nbr_east_out,
  output logic [nbr_width(DIFF_TAPS)-1:0] west_word,
  output logic [nbr_width(DIFF_TAPS)-1:0] east_word
);

  localparam int TAPS  = DIFF_TAPS / 2;
  localparam int NBR_W = nbr_width(DIFF_TAPS);

  // --------------------------------------------------------------------------
  // Input flops
  // --------------------------------------------------------------------------

  logic [NBR_W-1:0] west_in_q;
  logic [NBR_W-1:0] east_in_q;

  always_ff @(posedge ck_core) begin
    west_in_q <= nbr_west_in;
    east_in_q <= nbr_east_in;
  end

  assign west_word = west_in_q;
  assign east_word = east_in_q;

  // --------------------------------------------------------------------------
  // Own pair, from the link copies of the gain stage output
  // --------------------------------------------------------------------------

  if (TAPS <= 4) begin : g_direct
    assign nbr_east_out = east_pair;
    assign nbr_west_out = west_pair;
  end else begin : g_relay

    // ------------------------------------------------------------------------
    // Relays
    // ------------------------------------------------------------------------

    // Eastward the west neighbour's rings 4L-2 and 4L-1 are passed on, the
    // nearer one first. Westward rings 4L+4 and 4L+5, again nearer first.
    // At five taps the far ring of each pair is never used and is not sent.
    // The input flops hold the neighbours' pair of the previous cycle, so
    // in_tag_q tells whether they carry rings 2 and 3 of their lanes.
    logic        in_tag_q;
    logic [16:0] relay_east_q;
    logic [16:0] relay_west_q;

    always_ff @(posedge ck_core) begin
      in_tag_q <= x_tag;
    end

    if (TAPS == 6) begin : g_both
      logic [16:0] hold_west_q;
      logic [16:0] hold_east_q;

      always_ff @(posedge ck_core) begin
        hold_west_q  <= west_in_q[16:0];
        hold_east_q  <= east_in_q[33:17];
        relay_east_q <= in_tag_q ? west_in_q[33:17] : hold_west_q;
        relay_west_q <= in_tag_q ? hold_east_q : east_in_q[16:0];
      end
    end else begin : g_near
      always_ff @(posedge ck_core) begin
        relay_east_q <= in_tag_q ? west_in_q[33:17] : 17'd0;
        relay_west_q <= in_tag_q ? 17'd0 : east_in_q[16:0];
      end
    end

    assign nbr_east_out = {relay_east_q, east_pair};
    assign nbr_west_out = {relay_west_q, west_pair};
  end

endmodule
