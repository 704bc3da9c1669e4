// Synchroniser whose asserted output two reset pipelines sample apart.
module reset_sampling_two_points (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] unit_rst_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  always_ff @(posedge clk) begin
    unit_rst_n[0] <= stage2_n;
    unit_rst_n[1] <= stage2_n;
  end

endmodule
