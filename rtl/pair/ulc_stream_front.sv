// Stream front end: delay line, Farrow interpolator and the duplicated output register.
module ulc_stream_front #(
  parameter int FARROW_ORDER = 3
) (
  input  logic        clk,
  input  logic        reset,          // synchronous, active high
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_valid,
  input  logic        sample_ovr,
  input  logic        update_valid,
  input  logic [18:0] update_delay,   // 9.10 unsigned, 8.0 to 372.0
  output logic [11:0] layer_y_i,
  output logic [12:0] layer_y_sum,         // I + Q
  output logic [12:0] layer_y_difference,  // Q - I
  output logic        layer_y_valid,
  output logic [11:0] corr_y_i,
  output logic [11:0] corr_y_q,
  output logic        corr_y_valid,
  output logic        corr_y_ovr
);

  logic [FARROW_ORDER:0][7:0] tap_i;
  logic [FARROW_ORDER:0][7:0] tap_q;
  logic                       tap_valid;
  logic                       tap_ovr;
  logic [9:0]                 tap_mu;
  logic [11:0]                y_i;
  logic [11:0]                y_q;
  logic                       y_valid;
  logic                       y_ovr;

  // DELAY LINE

  ulc_delay_line #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_delay_line (
    .clk          (clk),
    .reset        (reset),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_ovr   (sample_ovr),
    .update_valid (update_valid),
    .update_delay (update_delay),
    .tap_i        (tap_i),
    .tap_q        (tap_q),
    .tap_valid    (tap_valid),
    .tap_ovr      (tap_ovr),
    .tap_mu       (tap_mu)
  );

  // INTERPOLATOR

  ulc_farrow #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_farrow (
    .clk       (clk),
    .reset     (reset),
    .tap_i     (tap_i),
    .tap_q     (tap_q),
    .tap_valid (tap_valid),
    .tap_ovr   (tap_ovr),
    .tap_mu    (tap_mu),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_valid   (y_valid),
    .y_ovr     (y_ovr)
  );

  // OUTPUT REGISTERS

  // Two copies split the fan-out to the layer multipliers and the
  // correlators. Both carry keep, because synthesis merges registers with the
  // same inputs. The layer copy holds the sum and difference of I and Q that
  // the three products of each layer multiplier take.
  (* keep *)
  always_ff @(posedge clk) begin
    layer_y_i          <= y_i;
    layer_y_sum        <= 13'(signed'(y_i)) + 13'(signed'(y_q));
    layer_y_difference <= 13'(signed'(y_q)) - 13'(signed'(y_i));
    if (reset)
      layer_y_valid <= 1'b0;
    else
      layer_y_valid <= y_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    corr_y_i <= y_i;
    corr_y_q <= y_q;
    corr_y_ovr <= y_ovr;
    if (reset)
      corr_y_valid <= 1'b0;
    else
      corr_y_valid <= y_valid;
  end

endmodule
