// Complex product of an interpolated sample and its effective layer weight.
module ulc_layer_multiplier (
  input  logic               clk,
  input  logic signed [11:0] sample_i,
  input  logic signed [12:0] sample_sum,         // I + Q
  input  logic signed [12:0] sample_difference,  // Q - I
  input  logic               sample_valid,
  input  logic signed [11:0] weight_i,
  input  logic signed [11:0] weight_q,
  input  logic signed [12:0] weight_sum,         // I + Q
  output logic signed [24:0] product_re,
  output logic signed [24:0] product_im
);

  logic signed [24:0] product_i_weight_sum;
  logic signed [24:0] product_q_sample_sum;
  logic signed [24:0] product_i_sample_difference;
  logic               product_valid;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;

  // STAGE 1: PRODUCTS
  // Three products serve the complex multiply y w:
  // re = yI (wI + wQ) - wQ (yI + yQ), im = yI (wI + wQ) + wI (yQ - yI).
  always_ff @(posedge clk) begin
    product_i_weight_sum        <= sample_i * weight_sum;
    product_q_sample_sum        <= weight_q * sample_sum;
    product_i_sample_difference <= weight_i * sample_difference;
    product_valid               <= sample_valid;
  end

  // STAGE 2: COMPLEX SUM
  // Each result stays within 2^23, so its low 25 bits are exact.
  assign sum_re = 26'(product_i_weight_sum) - 26'(product_q_sample_sum);
  assign sum_im = 26'(product_i_weight_sum) + 26'(product_i_sample_difference);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      product_re <= sum_re[24:0];
      product_im <= sum_im[24:0];
    end else begin
      product_re <= '0;
      product_im <= '0;
    end
  end

endmodule
