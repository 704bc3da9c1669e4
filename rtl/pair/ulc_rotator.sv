// Rotates one raw complex weight a cycle by a delay phasor, for the weight of one layer.
module ulc_rotator (
  input  logic               clk,
  input  logic signed [11:0] weight_i,
  input  logic signed [11:0] weight_q,
  input  logic signed [11:0] phasor_re,
  input  logic signed [11:0] phasor_im,
  output logic signed [11:0] rotated_i,    // two cycles after the operands
  output logic signed [11:0] rotated_q
);

  logic signed [11:0] operand_weight_i;
  logic signed [11:0] operand_weight_q;
  logic signed [12:0] operand_weight_sum;
  logic signed [11:0] operand_phasor_re;
  logic signed [12:0] operand_phasor_difference;
  logic signed [12:0] operand_phasor_sum;

  logic signed [24:0] product_sum_re;
  logic signed [24:0] product_i_difference;
  logic signed [24:0] product_q_sum;

  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic signed [14:0] rounded_re;
  logic signed [14:0] rounded_im;
  logic               overflow_re;
  logic               overflow_im;

  // STAGE 1: OPERANDS
  // Three products serve the complex multiply:
  // re = pr (wI + wQ) - wQ (pr + pi), im = pr (wI + wQ) + wI (pi - pr).
  always_ff @(posedge clk) begin
    operand_weight_i          <= weight_i;
    operand_weight_q          <= weight_q;
    operand_weight_sum        <= 13'(weight_i) + 13'(weight_q);
    operand_phasor_re         <= phasor_re;
    operand_phasor_difference <= 13'(phasor_im) - 13'(phasor_re);
    operand_phasor_sum        <= 13'(phasor_re) + 13'(phasor_im);
  end

  // STAGE 2: PRODUCTS
  always_ff @(posedge clk) begin
    product_sum_re       <= operand_weight_sum * operand_phasor_re;
    product_i_difference <= operand_weight_i * operand_phasor_difference;
    product_q_sum        <= operand_weight_q * operand_phasor_sum;
  end

  // SUM, ROUND AND SATURATE
  // The result is left unregistered, because the weight register of the
  // stream is the last stage of the rotator.
  assign sum_re = 26'(product_sum_re) - 26'(product_q_sum) + 26'sd512;
  assign sum_im = 26'(product_sum_re) + 26'(product_i_difference) + 26'sd512;

  assign rounded_re = sum_re[24:10];
  assign rounded_im = sum_im[24:10];

  assign overflow_re = rounded_re[14:11] != {4{rounded_re[14]}};
  assign overflow_im = rounded_im[14:11] != {4{rounded_im[14]}};

  assign rotated_i = overflow_re ? {rounded_re[14], {11{!rounded_re[14]}}} : rounded_re[11:0];
  assign rotated_q = overflow_im ? {rounded_im[14], {11{!rounded_im[14]}}} : rounded_im[11:0];

endmodule
