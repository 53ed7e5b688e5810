// ============================================================================
// adcbe_lane_gain.sv    Ring offset and gain correction
// ============================================================================

module adcbe_lane_gain (
  input  logic             ck_core,
  input  logic             core_rst,
  input  logic [1:0][12:0] sample,
  input  logic             sample_valid,
  input  logic             sample_tag,
  input  logic [3:0][15:0] offset,
  input  logic [3:0][15:0] gain,
  output logic [1:0][15:0] x,
  output logic [1:0]       x_valid,
  output logic             x_tag,
  output logic [33:0]      east_pair,
  output logic [33:0]      west_pair
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [2:0] valid_q;
  logic [2:0] tag_q;
  logic [1:0] east_valid_q;
  logic [1:0] west_valid_q;

  always_ff @(posedge ck_core) begin
    if (core_rst) begin
      valid_q      <= 3'd0;
      east_valid_q <= 2'd0;
      west_valid_q <= 2'd0;
    end else begin
      valid_q      <= {valid_q[1:0], sample_valid};
      east_valid_q <= {2{valid_q[1]}};
      west_valid_q <= {2{valid_q[1]}};
    end
  end

  always_ff @(posedge ck_core) begin
    tag_q <= {tag_q[1:0], sample_tag};
  end

  assign x_valid = {2{valid_q[2]}};
  assign x_tag   = tag_q[2];

  // --------------------------------------------------------------------------
  // Datapath per sample
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 2; i++) begin : g_sample
    logic signed [15:0] offset_sel;
    logic        [15:0] gain_sel;
    logic signed [17:0] level_q;
    logic        [15:0] gain_q;
    logic signed [18:0] low_q;
    logic signed [26:0] high_q;
    logic signed [26:0] sum;
    logic signed [19:0] scaled;
    logic        [15:0] x_next;
    logic        [15:0] x_q;
    logic        [15:0] east_q;
    logic        [15:0] west_q;

    assign offset_sel = sample_tag ? offset[i+2] : offset[i];
    assign gain_sel   = sample_tag ? gain[i+2] : gain[i];

    // Level
    always_ff @(posedge ck_core) begin
      level_q <= {{2{sample[i][12]}}, sample[i], 3'b000} - {{2{offset_sel[15]}}, offset_sel};
      gain_q  <= gain_sel;
    end

    // Partial products. The low byte of the low half cannot carry into the
    // result, so only its upper bits are kept and the sum is 8 bits shorter.
    always_ff @(posedge ck_core) begin
      low_q  <= 19'((level_q * $signed({1'b0, gain_q[7:0]}) + 27'sd16384) >>> 8);
      high_q <= level_q * $signed({1'b0, gain_q[15:8]});
    end

    // Sum and saturate
    assign sum    = 27'(low_q) + high_q;
    assign scaled = 20'(sum >>> 7);

    always_comb begin
      if (!valid_q[1]) begin
        x_next = 16'd0;
      end else if (scaled > 20'sd32767) begin
        x_next = 16'h7fff;
      end else if (scaled < -20'sd32768) begin
        x_next = 16'h8000;
      end else begin
        x_next = scaled[15:0];
      end
    end

    // The link outputs get their own copies so that the ports are driven
    // by flops without internal load.
    always_ff @(posedge ck_core) begin
      x_q    <= x_next;
      east_q <= x_next;
      west_q <= x_next;
    end

    assign x[i]                  = x_q;
    assign east_pair[17*i +: 17] = {east_valid_q[i], east_q};
    assign west_pair[17*i +: 17] = {west_valid_q[i], west_q};
  end

endmodule
