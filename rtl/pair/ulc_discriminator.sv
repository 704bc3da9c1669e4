// Early-minus-late error of one stream, normalised by the prompt magnitude.
module ulc_discriminator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load_magnitude,   // sums complete
  input  logic               load_difference,
  input  logic               load_error,
  input  logic signed [25:0] early_re,
  input  logic signed [25:0] early_im,
  input  logic signed [25:0] prompt_re,
  input  logic signed [25:0] prompt_im,
  input  logic signed [25:0] late_re,
  input  logic signed [25:0] late_im,
  input  logic        [15:0] threshold,
  output logic signed [11:0] error
);

  logic               magnitude_clk;
  logic               difference_clk;
  logic               error_clk;

  logic signed [25:0] component [6];    // early, prompt, late; re then im
  logic        [25:0] absolute [6];
  logic               re_larger [3];

  logic        [25:0] larger [3];
  logic        [25:0] smaller [3];
  logic signed [27:0] difference;
  logic        [26:0] prompt_magnitude;

  logic        [4:0]  leading_one;
  logic signed [37:0] scaled;
  logic signed [37:0] normalised;
  logic               overflow;
  logic               below_threshold;

  // CLOCK GATES
  ulc_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (load_magnitude),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  ulc_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (load_difference),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  ulc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (load_error),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // STAGE 1: ABSOLUTE VALUES AND ORDER
  assign component[0] = early_re;
  assign component[1] = early_im;
  assign component[2] = prompt_re;
  assign component[3] = prompt_im;
  assign component[4] = late_re;
  assign component[5] = late_im;

  // |re| >= |im| is decided from the signs of re - im and re + im, in
  // parallel with the negations. Where |re| = |im| either choice is right.
  for (genvar k = 0; k < 3; k++) begin : g_order
    logic signed [26:0] gap;
    logic signed [26:0] total;
    logic               re_negative;
    logic               im_negative;
    logic               selected_negative;

    assign gap               = component[2*k] - component[2*k+1];
    assign total             = component[2*k] + component[2*k+1];
    assign re_negative       = component[2*k][25];
    assign im_negative       = component[2*k+1][25];
    assign selected_negative = (re_negative ^ im_negative) ? total[26] : gap[26];

    always_ff @(posedge magnitude_clk) begin
      re_larger[k] <= re_negative == selected_negative;
    end
  end

  always_ff @(posedge magnitude_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (component[k][25]) begin
        absolute[k] <= -component[k];
      end else begin
        absolute[k] <= component[k];
      end
    end
  end

  // STAGE 2: MAGNITUDES
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (re_larger[k]) begin
        larger[k]  = absolute[2*k];
        smaller[k] = absolute[2*k+1];
      end else begin
        larger[k]  = absolute[2*k+1];
        smaller[k] = absolute[2*k];
      end
    end
  end

  // d = mag(E) - mag(L) in one four-operand adder
  always_ff @(posedge difference_clk) begin
    difference       <= 28'(larger[0]) + 28'(smaller[0] >> 1) - 28'(larger[2]) - 28'(smaller[2] >> 1);
    prompt_magnitude <= 27'(larger[1]) + 27'(smaller[1] >> 1);
  end

  // STAGE 3: NORMALISATION AND THRESHOLD
  // An empty prompt magnitude gives a leading one of 0, the largest gain.
  always_comb begin
    leading_one = '0;
    for (int k = 0; k < 27; k++) begin
      if (prompt_magnitude[k]) begin
        leading_one = 5'(k);
      end
    end
  end

  // d >>> (k - 10) and d << (10 - k) are both (d * 2^10) >>> k
  assign scaled     = {difference, 10'b0};
  assign normalised = scaled >>> leading_one;
  assign overflow   = normalised[37:11] != {27{normalised[37]}};

  assign below_threshold = prompt_magnitude[26:8] < 19'(threshold);

  always_ff @(posedge error_clk) begin
    if (below_threshold) begin
      error <= '0;
    end else if (overflow) begin
      error <= {normalised[37], {11{!normalised[37]}}};
    end else begin
      error <= normalised[11:0];
    end
  end

endmodule
