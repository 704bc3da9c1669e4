// Reset pipeline of one destination: a chain of plain registers after the synchroniser.
module ulc_reset_pipeline #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst_n                     // active low, STAGES cycles later
);

  // Each destination has its own instance, so that synthesis keeps the
  // chains apart and each can be placed near its loads.
  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], rst_sync_n};
  end

  assign rst_n = stage_n[STAGES-1];

endmodule
