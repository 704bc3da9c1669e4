// Adder tree over the four partial sums of each layer, saturated once to 16 bits.
module ulc_adder_tree (
  input  logic              clk,
  input  logic [3:0][15:0]  psum0_i,      // partition p in element p
  input  logic [3:0][15:0]  psum0_q,
  input  logic [3:0][15:0]  psum1_i,
  input  logic [3:0][15:0]  psum1_q,
  output logic [15:0]       layer0_i,
  output logic [15:0]       layer0_q,
  output logic [15:0]       layer1_i,
  output logic [15:0]       layer1_q
);

  // Channels in the order layer 0 I, layer 0 Q, layer 1 I, layer 1 Q.
  logic [3:0][15:0] partial [4];
  logic [16:0]      pair_low [4];    // partitions 0 and 1, at their common edge
  logic [16:0]      pair_high [4];   // partitions 2 and 3
  logic [17:0]      total [4];
  logic [15:0]      result [4];

  assign partial[0] = psum0_i;
  assign partial[1] = psum0_q;
  assign partial[2] = psum1_i;
  assign partial[3] = psum1_q;

  for (genvar c = 0; c < 4; c++) begin : g_channel

    // PAIR SUMS

    always_ff @(posedge clk) begin
      pair_low[c]  <= {partial[c][0][15], partial[c][0]} + {partial[c][1][15], partial[c][1]};
      pair_high[c] <= {partial[c][2][15], partial[c][2]} + {partial[c][3][15], partial[c][3]};
    end

    // TOTAL

    assign total[c] = {pair_low[c][16], pair_low[c]} + {pair_high[c][16], pair_high[c]};

    always_ff @(posedge clk) begin
      if (total[c][17:15] == 3'b000 || total[c][17:15] == 3'b111) begin
        result[c] <= total[c][15:0];
      end else if (total[c][17]) begin
        result[c] <= 16'h8000;
      end else begin
        result[c] <= 16'h7FFF;
      end
    end
  end

  assign layer0_i = result[0];
  assign layer0_q = result[1];
  assign layer1_i = result[2];
  assign layer1_q = result[3];

endmodule
