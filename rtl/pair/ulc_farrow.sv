// Farrow interpolator of one stream, from the tap register to the normalisation register.
module ulc_farrow #(
  parameter int FARROW_ORDER = 3
) (
  input  logic                       clk,
  input  logic                       reset,     // synchronous, active high
  input  logic [FARROW_ORDER:0][7:0] tap_i,     // tap 0 is the newest
  input  logic [FARROW_ORDER:0][7:0] tap_q,
  input  logic                       tap_valid,
  input  logic                       tap_ovr,
  input  logic [9:0]                 tap_mu,
  output logic [11:0]                y_i,
  output logic [11:0]                y_q,
  output logic                       y_valid,
  output logic                       y_ovr
);

  // Branch stage, two stages for each Horner step and the normalisation register
  localparam int DEPTH = 2 * FARROW_ORDER + 2;
  localparam int MU_STAGES = 2 * FARROW_ORDER - 1;

  logic [MU_STAGES:1][9:0]    mu;
  logic [FARROW_ORDER:1][9:0] step_mu;   // mu at the first stage of each Horner step
  logic [DEPTH:1]             valid;
  logic [DEPTH:1]             ovr;

  // FRACTION AND FLAGS

  always_ff @(posedge clk) begin
    mu[1] <= tap_mu;
    for (int stage = 2; stage <= MU_STAGES; stage++)
      mu[stage] <= mu[stage - 1];
  end

  for (genvar step = 1; step <= FARROW_ORDER; step++) begin : step_fraction
    assign step_mu[step] = mu[2 * step - 1];
  end

  always_ff @(posedge clk) begin
    ovr <= {ovr[DEPTH-1:1], tap_ovr};
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[DEPTH-1:1], tap_valid};
  end

  assign y_valid = valid[DEPTH];
  assign y_ovr = ovr[DEPTH];

  // COMPONENTS

  ulc_farrow_path #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_path_i (
    .clk  (clk),
    .taps (tap_i),
    .mu   (step_mu),
    .y    (y_i)
  );

  ulc_farrow_path #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_path_q (
    .clk  (clk),
    .taps (tap_q),
    .mu   (step_mu),
    .y    (y_q)
  );

endmodule
