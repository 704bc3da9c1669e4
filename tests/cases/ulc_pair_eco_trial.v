module ulc_pair_trial_patch (
  clk,
  \chips_pipe[0]$_DFF_P_/QN ,
  \chips_pipe[1]$_DFF_P_/QN 
);
  input clk;
  input \chips_pipe[0]$_DFF_P_/QN ;
  input \chips_pipe[1]$_DFF_P_/QN ;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_R trial_gate (.A(\chips_pipe[0]$_DFF_P_/QN ), .B(\chips_pipe[1]$_DFF_P_/QN ), .Y(n1));
  DFFHQNx1_ASAP7_75t_L trial_flop (.CLK(clk), .D(n1), .QN(n2));
endmodule
