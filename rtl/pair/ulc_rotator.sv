// Rotates one raw complex weight a cycle by a delay phasor, for the weight of one layer.
module ulc_rotator (
  input  logic               clk,
  input  logic signed [11:0] weight_i,            // operand registers of the stream weights
  input  logic signed [11:0] weight_q,
  input  logic signed [12:0] weight_sum,          // weight_i + weight_q
  input  logic signed [11:0] phasor_re,
  input  logic signed [11:0] phasor_difference,   // phasor_im - phasor_re
  input  logic signed [11:0] phasor_sum,          // phasor_re + phasor_im
  output logic signed [11:0] rotated_i,           // two cycles after the operands
  output logic signed [11:0] rotated_q
);

  logic signed [24:0] product_sum_re;             // unregistered products
  logic signed [23:0] product_i_difference;
  logic signed [23:0] product_q_sum;
  logic signed [11:0] low_re;                     // low ten bits of each sum, with the rounding constant
  logic signed [11:0] low_im;

  logic signed [14:0] high_sum_re;                // registered bits 24:10 of the products
  logic signed [13:0] high_i_difference;
  logic signed [13:0] high_q_sum;
  logic signed [1:0]  carry_re;                   // -1, 0 or 1
  logic        [1:0]  carry_im;                   // 0, 1 or 2

  logic signed [14:0] rounded_re;
  logic signed [14:0] rounded_im;
  logic               overflow_re;
  logic               overflow_im;

  // PRODUCTS
  // Three products serve the complex multiply:
  // re = pr (wI + wQ) - wQ (pr + pi), im = pr (wI + wQ) + wI (pi - pr).
  // With each product split as high * 1024 + low, low unsigned in ten bits,
  // (x + 512) >>> 10 is the sum of the highs plus the carry out of the lows
  // and 512, so only the highs and that carry are registered.
  assign product_sum_re       = weight_sum * phasor_re;
  assign product_i_difference = weight_i * phasor_difference;
  assign product_q_sum        = weight_q * phasor_sum;

  assign low_re = 12'({2'b00, product_sum_re[9:0]}) - 12'({2'b00, product_q_sum[9:0]}) + 12'sd512;
  assign low_im = 12'({2'b00, product_sum_re[9:0]}) + 12'({2'b00, product_i_difference[9:0]}) + 12'sd512;

  always_ff @(posedge clk) begin
    high_sum_re       <= product_sum_re[24:10];
    high_i_difference <= product_i_difference[23:10];
    high_q_sum        <= product_q_sum[23:10];
    carry_re          <= low_re[11:10];
    carry_im          <= low_im[11:10];
  end

  // SUM, ROUND AND SATURATE
  assign rounded_re = high_sum_re - 15'(high_q_sum) + 15'(carry_re);
  assign rounded_im = high_sum_re + 15'(high_i_difference) + 15'(carry_im);

  assign overflow_re = rounded_re[14:11] != {4{rounded_re[14]}};
  assign overflow_im = rounded_im[14:11] != {4{rounded_im[14]}};

  always_ff @(posedge clk) begin
    rotated_i <= overflow_re ? {rounded_re[14], {11{!rounded_re[14]}}} : rounded_re[11:0];
    rotated_q <= overflow_im ? {rounded_im[14], {11{!rounded_im[14]}}} : rounded_im[11:0];
  end

endmodule
