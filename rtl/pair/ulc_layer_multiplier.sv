// Complex product of an interpolated sample and its effective layer weight.
module ulc_layer_multiplier (
  input  logic               clk,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,
  input  logic signed [11:0] weight_i,
  input  logic signed [11:0] weight_q,
  output logic signed [24:0] product_re,
  output logic signed [24:0] product_im
);

  logic signed [23:0] product_i_i;
  logic signed [23:0] product_q_q;
  logic signed [23:0] product_i_q;
  logic signed [23:0] product_q_i;
  logic               product_valid;

  // STAGE 1: PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    product_i_i   <= sample_i * weight_i;
    product_q_q   <= sample_q * weight_q;
    product_i_q   <= sample_i * weight_q;
    product_q_i   <= sample_q * weight_i;
    product_valid <= sample_valid;
  end

  // STAGE 2: COMPLEX SUM
  always_ff @(posedge clk) begin
    if (product_valid) begin
      product_re <= product_i_i - product_q_q;
      product_im <= product_i_q + product_q_i;
    end else begin
      product_re <= '0;
      product_im <= '0;
    end
  end

endmodule
