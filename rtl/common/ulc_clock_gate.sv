// Clock gate for seldom-loaded banks, open during synchronous reset and scan shift.
module ulc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,        // synchronous, active high
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  // The reset is ORed in so that a bank with a synchronous reset is cleared
  // even while its load enable is low.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
