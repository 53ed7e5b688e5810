// ============================================================================
// adcbe_decimator.sv    Halfband decimator, 16 samples in, 8 out
// ============================================================================

module adcbe_decimator (
  input  logic         ck_core,
  input  logic         phase,
  input  logic [255:0] lane_smp,
  input  logic [255:0] smp,
  output logic [127:0] z
);

  // Ring r of a gathered word sits in lane r/4, low half for even r
  function automatic logic [15:0] ring_sample(logic [255:0] word, int ring);
    return word[32 * (ring / 4) + 16 * (ring % 2) +: 16];
  endfunction

  // Rings kept for a whole frame: every even ring, which the taps read, and
  // the odd rings that stand as a centre in the second cycle of a frame
  function automatic bit kept_ring(int ring);
    return ring % 2 == 0 || ring % 4 == 3 || ring == 25 || ring == 29;
  endfunction

  // --------------------------------------------------------------------------
  // Frame assembly
  // --------------------------------------------------------------------------

  // smp carries rings 4L and 4L+1 of frame k while phase is 1, and rings 4L+2
  // and 4L+3 in the next cycle, the first cycle of frame k's outputs. Its
  // second cycle reads frame k from frame_q and the tail of frame k-1 from
  // prev_q. The load enable is repeated for the rings of every lane, for the
  // tail and for the head, and the select for every output unit, to keep
  // each fanout local.
  logic [255:0] first_q;
  logic [15:0]  frame_q [32];
  logic [15:0]  prev_q [20:31];
  logic [7:0]   late_q;
  logic [9:0]   load_q;

  always_ff @(posedge ck_core) begin
    first_q <= smp;
    late_q  <= {8{!phase}};
    load_q  <= {10{phase}};
  end

  always_ff @(posedge ck_core) begin
    for (int ring = 0; ring < 32; ring++) begin
      if (load_q[ring / 4] && kept_ring(ring)) begin
        if (ring % 4 < 2) begin
          frame_q[ring] <= ring_sample(first_q, ring);
        end else begin
          frame_q[ring] <= ring_sample(smp, ring);
        end
      end
    end
    for (int ring = 20; ring < 32; ring++) begin
      if (load_q[ring / 4] && (ring % 2 == 0 || ring == 27 || ring == 31)) begin
        prev_q[ring] <= frame_q[ring];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame wraps
  // --------------------------------------------------------------------------

  // Units 0 and 1 at the west end read the tail of the previous frame from
  // lanes 6 and 7, and units 6 and 7 at the east end the head of the next
  // frame from lanes 0 and 1. Both wraps are taken from the lane output
  // registers into registers at their own end of the band, one cycle ahead
  // of the gathered copy, because the head's second half is read in the
  // cycle in which it is gathered. Index 0 is the lower lane of each pair.
  logic [15:0] tail_q [2];
  logic [15:0] tail_first_q [2];
  logic [15:0] tail_frame_q [26:30];
  logic [15:0] tail_prev_q [28:30];
  logic [15:0] head_q [2];
  logic [15:0] head_first_q [2];
  logic [15:0] head_frame_q [0:6];

  always_ff @(posedge ck_core) begin
    tail_q[0]       <= ring_sample(lane_smp, 24);
    tail_q[1]       <= ring_sample(lane_smp, 28);
    tail_first_q    <= tail_q;
    head_q[0]       <= ring_sample(lane_smp, 0);
    head_q[1]       <= ring_sample(lane_smp, 4);
    head_first_q    <= head_q;
    if (load_q[8]) begin
      tail_frame_q[26] <= tail_q[0];
      tail_frame_q[28] <= tail_first_q[1];
      tail_frame_q[30] <= tail_q[1];
      tail_prev_q[28]  <= tail_frame_q[28];
      tail_prev_q[30]  <= tail_frame_q[30];
    end
    if (load_q[9]) begin
      head_frame_q[0] <= head_first_q[0];
      head_frame_q[2] <= head_q[0];
      head_frame_q[4] <= head_first_q[1];
      head_frame_q[6] <= head_q[1];
    end
  end

  // --------------------------------------------------------------------------
  // Output units
  // --------------------------------------------------------------------------

  // The unit above lane L computes the two outputs of each frame centred on
  // rings 4L+1 and 4L+3. For units 6 and 7 these are the outputs that lead
  // the frame, centred on rings 25 to 31 of frame k-1. A window reaches two
  // lanes either side, so positions that carry no tap are left at zero.
  for (genvar unit = 0; unit < 8; unit++) begin : g_unit
    localparam int EARLY_CENTRE = unit < 6 ? 4 * unit + 1 : 4 * unit - 31;

    logic [14:0][15:0] early;
    logic [14:0][15:0] late;
    logic [14:0][15:0] window;

    always_comb begin
      for (int i = 0; i < 15; i++) begin
        int ring;
        early[i] = '0;
        late[i]  = '0;
        if (i % 2 == 0 || i == 7) begin

          // First cycle: frame k gathered, frame k-1 stored
          ring = EARLY_CENTRE - 7 + i;
          if (ring < 0 && unit < 2) begin
            early[i] = tail_frame_q[ring + 32];
          end else if (ring < 0) begin
            early[i] = frame_q[ring + 32];
          end else if (unit >= 6 && ring % 4 < 2) begin
            early[i] = head_first_q[ring / 4];
          end else if (unit >= 6) begin
            early[i] = head_q[ring / 4];
          end else if (ring % 4 < 2) begin
            early[i] = ring_sample(first_q, ring);
          end else begin
            early[i] = ring_sample(smp, ring);
          end

          // Second cycle: frame k stored, frame k-1 kept
          ring = EARLY_CENTRE - 5 + i;
          if (ring < 0 && unit < 2) begin
            late[i] = tail_prev_q[ring + 32];
          end else if (ring < 0) begin
            late[i] = prev_q[ring + 32];
          end else if (unit >= 6) begin
            late[i] = head_frame_q[ring];
          end else begin
            late[i] = frame_q[ring];
          end
        end
      end
      window = late_q[unit] ? late : early;
    end

    adcbe_halfband u_halfband (
      .ck_core (ck_core),
      .window  (window),
      .z       (z[16 * unit +: 16])
    );
  end

endmodule
