// Adds the products of both streams for one layer and rounds to the output LSB.
module ulc_pair_sum (
  input  logic               clk,
  input  logic signed [24:0] product_a_re,
  input  logic signed [24:0] product_a_im,
  input  logic signed [24:0] product_b_re,
  input  logic signed [24:0] product_b_im,
  output logic signed [15:0] sum_i,
  output logic signed [15:0] sum_q
);

  logic signed [25:0] total_re;
  logic signed [25:0] total_im;

  // Each product of two 12-bit operands stays within 2^23, so the rounded sum
  // always fits in 16 bits and the saturation of the format is never needed.
  assign total_re = product_a_re + product_b_re + 26'sd512;
  assign total_im = product_a_im + product_b_im + 26'sd512;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    sum_i <= total_re[25:10];
    sum_q <= total_im[25:10];
  end

endmodule
