// Early, prompt and late correlators of one stream against the pilot chips.
module ulc_correlator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,
  input  logic               sample_overrange,  // kept for the overrange term of revision C
  input  logic               window,
  input  logic               first_chip,
  input  logic [5:0]         chips,             // {early, prompt, late}, bit 0 of each set for cI = -1, bit 1 for cQ = -1
  output logic signed [25:0] early_re,
  output logic signed [25:0] early_im,
  output logic signed [25:0] prompt_re,
  output logic signed [25:0] prompt_im,
  output logic signed [25:0] late_re,
  output logic signed [25:0] late_im
);

  logic               accumulate;
  logic               sums_enable;
  logic               sums_clk;
  logic signed [25:0] sum_re [3];
  logic signed [25:0] sum_im [3];
  logic signed [25:0] next_re [3];
  logic signed [25:0] next_im [3];

  // ACCUMULATE ENABLE
  assign accumulate = window & sample_valid;

  // The first chip replaces the sums even when its sample is not valid, so
  // that nothing of the previous window is carried over.
  assign sums_enable = accumulate | (window & first_chip);

  ulc_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  // CORRELATOR SUMS
  // y * conj(c) = (yI cI + yQ cQ) + j (yQ cI - yI cQ). Each negation is an
  // inversion whose carry joins the sum, so every sum needs one adder.
  for (genvar k = 0; k < 3; k++) begin : g_tap
    logic               negate_i;
    logic               negate_q;
    logic signed [25:0] base_re;
    logic signed [25:0] base_im;
    logic signed [11:0] term_re_i;
    logic signed [11:0] term_re_q;
    logic signed [11:0] term_im_q;
    logic signed [11:0] term_im_i;

    assign negate_i = chips[2*k];
    assign negate_q = chips[2*k+1];

    assign base_re = first_chip ? '0 : sum_re[k];
    assign base_im = first_chip ? '0 : sum_im[k];

    // real part: yI cI + yQ cQ
    assign term_re_i = sample_i ^ {12{negate_i}};
    assign term_re_q = sample_q ^ {12{negate_q}};

    // imaginary part: yQ cI - yI cQ
    assign term_im_q = sample_q ^ {12{negate_i}};
    assign term_im_i = sample_i ^ {12{!negate_q}};

    // The gate only opens without accumulate for a first chip whose sample
    // is not valid, which clears the sums.
    assign next_re[k] = accumulate ? base_re + 26'(term_re_i) + 26'(term_re_q) + 26'(negate_i) + 26'(negate_q) : '0;
    assign next_im[k] = accumulate ? base_im + 26'(term_im_q) + 26'(term_im_i) + 26'(negate_i) + 26'(!negate_q) : '0;
  end

  always_ff @(posedge sums_clk) begin
    for (int k = 0; k < 3; k++) begin
      sum_re[k] <= next_re[k];
      sum_im[k] <= next_im[k];
    end
  end

  // OUTPUTS
  assign early_re  = sum_re[2];
  assign early_im  = sum_im[2];
  assign prompt_re = sum_re[1];
  assign prompt_im = sum_im[1];
  assign late_re   = sum_re[0];
  assign late_im   = sum_im[0];

endmodule
