// ============================================================================
// adcbe_decimator.sv    Halfband decimator, 16 samples in, 8 out
// ============================================================================

module adcbe_decimator (
  input  logic         ck_core,
  input  logic         phase,
  input  logic [255:0] smp,
  output logic [127:0] z
);

  // Ring r of a gathered word sits in lane r/4, low half for even r
  function automatic logic [15:0] ring_sample(logic [255:0] word, int ring);
    return word[32 * (ring / 4) + 16 * (ring % 2) +: 16];
  endfunction

  // --------------------------------------------------------------------------
  // Frame assembly
  // --------------------------------------------------------------------------

  // smp carries rings 4L and 4L+1 of frame k while phase is 1, and rings 4L+2
  // and 4L+3 in the next cycle. The first eight outputs of frame k are started
  // in that next cycle from first_q and smp, the last eight one cycle later
  // from frame_q, which also keeps the tail of frame k for frame k+1. The
  // select is repeated for every output unit, and the load enable for the
  // rings of every lane, to keep each fanout local to its bank.
  logic [255:0] first_q;
  logic [15:0]  frame_q [2:31];
  logic [7:0]   late_q;
  logic [7:0]   load_q;

  always_ff @(posedge ck_core) begin
    first_q <= smp;
    late_q  <= {8{!phase}};
    load_q  <= {8{phase}};
  end

  always_ff @(posedge ck_core) begin
    for (int ring = 2; ring < 32; ring++) begin
      if (load_q[ring / 4]) begin
        if (ring % 4 < 2) begin
          frame_q[ring] <= ring_sample(first_q, ring);
        end else begin
          frame_q[ring] <= ring_sample(smp, ring);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample streams
  // --------------------------------------------------------------------------

  // early[p] is y[32k - 14 + p] and late[p] is y[32k + 2 + p]
  logic [15:0] early [29];
  logic [15:0] late [29];

  always_comb begin
    for (int p = 0; p < 29; p++) begin
      if (p < 14) begin
        early[p] = frame_q[18 + p];
      end else if ((p - 14) % 4 < 2) begin
        early[p] = ring_sample(first_q, p - 14);
      end else begin
        early[p] = ring_sample(smp, p - 14);
      end
      late[p] = frame_q[2 + p];
    end
  end

  // --------------------------------------------------------------------------
  // Output units
  // --------------------------------------------------------------------------

  for (genvar unit = 0; unit < 8; unit++) begin : g_unit
    logic [14:0][15:0] window;

    always_comb begin
      for (int i = 0; i < 15; i++) begin
        window[i] = late_q[unit] ? late[2 * unit + i] : early[2 * unit + i];
      end
    end

    adcbe_halfband u_halfband (
      .ck_core (ck_core),
      .window  (window),
      .z       (z[16 * unit +: 16])
    );
  end

endmodule
