// Carrier phase of a delay and its phasor, three cycles from delay to output.
module ulc_phasor (
  input  logic               clk,
  input  logic               reset,        // synchronous, active high
  input  logic               ratio_write,
  input  logic [23:0]        ratio,
  input  logic               scan_en,
  input  logic [18:0]        delay,
  output logic signed [11:0] phasor_re,
  output logic signed [11:0] phasor_im
);

  // CARRIER RATIO

  logic        ratio_clk;
  logic [23:0] carrier_ratio;

  ulc_clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (ratio_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (reset) begin
      carrier_ratio <= '0;
    end else begin
      carrier_ratio <= ratio;
    end
  end

  // STAGE 1: PARTIAL PRODUCTS
  // The phase is bits 25:16 of ratio x delay. The delay is cut in three so that each partial
  // product is a short multiplier, kept only up to the bits that reach bit 25.

  logic [18:0] low_product;    // ratio x delay[6:0], bits 25:7
  logic [18:0] mid_product;    // ratio x delay[13:7], bits 18:0
  logic [11:0] high_product;   // ratio x delay[18:14], bits 11:0
  logic [18:0] stage1_low;
  logic [18:0] stage1_mid;
  logic [11:0] stage1_high;

  assign low_product  = 19'((26'(carrier_ratio) * 26'(delay[6:0])) >> 7);
  assign mid_product  = carrier_ratio[18:0] * 19'(delay[13:7]);
  assign high_product = carrier_ratio[11:0] * 12'(delay[18:14]);

  always_ff @(posedge clk) begin
    stage1_low  <= low_product;
    stage1_mid  <= mid_product;
    stage1_high <= high_product;
  end

  // STAGE 2: PHASE

  logic [9:0] phase;

  always_ff @(posedge clk) begin
    phase <= 10'((stage1_low + stage1_mid + {stage1_high, 7'd0}) >> 9);
  end

  // STAGE 3: QUARTER-WAVE TABLE

  logic [1:0] quadrant;
  logic [9:0] cosine;
  logic [9:0] sine;
  logic [9:0] re_magnitude;
  logic [9:0] im_magnitude;
  logic       re_negative;
  logic       im_negative;

  assign quadrant = phase[9:8];

  ulc_cos_table u_table (
    .angle  (phase[7:0]),
    .cosine (cosine),
    .sine   (sine)
  );

  // Quadrants 0 to 3 give (re, im) = (c, -s), (-s, -c), (-c, s), (s, c).
  assign re_magnitude = quadrant[0] ? sine : cosine;
  assign im_magnitude = quadrant[0] ? cosine : sine;
  assign re_negative  = quadrant[1] ^ quadrant[0];
  assign im_negative  = !quadrant[1];

  always_ff @(posedge clk) begin
    phasor_re <= re_negative ? -$signed({2'b00, re_magnitude}) : $signed({2'b00, re_magnitude});
    phasor_im <= im_negative ? -$signed({2'b00, im_magnitude}) : $signed({2'b00, im_magnitude});
  end

endmodule
