// Raw weight and phasor operands of one stream, and the two rotators that weight each sample.
module ulc_stream_weights #(
  parameter int DELAY_TAG_STAGES = 9  // from the delay commit to the weight selection
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               entry_valid,        // the entry of the next symbol, read the cycle before
  input  logic        [47:0] entry,              // layer 1 {I, Q} in 47:24, layer 0 in 23:0
  input  logic               update_valid,
  input  logic signed [11:0] update_phasor_re,
  input  logic signed [11:0] update_phasor_im,
  output logic signed [11:0] weight0_i,
  output logic signed [11:0] weight0_q,
  output logic signed [12:0] weight0_sum,  // I + Q
  output logic signed [11:0] weight1_i,
  output logic signed [11:0] weight1_q,
  output logic signed [12:0] weight1_sum
);

  // The weight register loaded in cycle t serves the sample at the
  // multipliers in t + 1. The operand registers are loaded in t - 3, the
  // raw entry from the table read of t - 4 and the phasor from its delay
  // tag's bank, selected in t - 4. The two rotators multiply in t - 2 and
  // round in t - 1, and the weight register adds I and Q in t.
  logic                          entry_clk;
  logic signed [1:0][11:0]       operand_weight_i;
  logic signed [1:0][11:0]       operand_weight_q;
  logic signed [1:0][12:0]       operand_weight_sum;

  logic                          delay_tag;
  logic [DELAY_TAG_STAGES-5:0]   delay_tag_pipe;
  logic                          phasor0_clk;
  logic                          phasor1_clk;
  logic signed [11:0]            phasor0_re;
  logic signed [11:0]            phasor0_im;
  logic signed [11:0]            phasor1_re;
  logic signed [11:0]            phasor1_im;
  logic signed [11:0]            phasor_re;      // phasor of the sample selected four cycles later
  logic signed [11:0]            phasor_im;
  logic signed [11:0]            operand_phasor_re;
  logic signed [11:0]            operand_phasor_difference;
  logic signed [11:0]            operand_phasor_sum;

  logic signed [1:0][11:0]       rotated_i;
  logic signed [1:0][11:0]       rotated_q;
  logic [36:0]                   weight0;
  logic [36:0]                   weight1;

  // RAW ENTRY OPERANDS
  // The table is read for each symbol when its start is four cycles from
  // the selection of its first sample, and the entry is held until the next
  // symbol's read, so every sample takes the entry of its own symbol however
  // short the symbols are. The registers keep their contents through reset.
  ulc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      operand_weight_i[layer]   <= entry[24*layer + 12 +: 12];
      operand_weight_q[layer]   <= entry[24*layer +: 12];
      operand_weight_sum[layer] <= 13'(signed'(entry[24*layer + 12 +: 12])) + 13'(signed'(entry[24*layer +: 12]));
    end
  end

  // DELAY TAG
  // The delay tag toggles at the commit, and reaches the weight selection
  // with the first sample whose window was formed with the new delay. The
  // pipe ends four stages short of the selection, where the phasor is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_tag      <= 1'b0;
      delay_tag_pipe <= '0;
    end else begin
      delay_tag      <= delay_tag ^ update_valid;
      delay_tag_pipe <= {delay_tag_pipe[DELAY_TAG_STAGES-6:0], delay_tag};
    end
  end

  // PHASOR BANKS
  // A new phasor goes to the bank of the new delay tag, which no sample in
  // flight selects: the bank's samples of two commits before are read by
  // DELAY_TAG_STAGES - 4 cycles after that commit, so two commits of one
  // stream at least DELAY_TAG_STAGES - 3 cycles apart keep a cycle spare.
  ulc_clock_gate u_phasor0_gate (
    .clk         (clk),
    .enable      (update_valid & delay_tag),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (phasor0_clk)
  );

  ulc_clock_gate u_phasor1_gate (
    .clk         (clk),
    .enable      (update_valid & !delay_tag),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (phasor1_clk)
  );

  always_ff @(posedge phasor0_clk) begin
    if (reset) begin
      phasor0_re <= 12'sd1023;
      phasor0_im <= 12'sd0;
    end else begin
      phasor0_re <= update_phasor_re;
      phasor0_im <= update_phasor_im;
    end
  end

  always_ff @(posedge phasor1_clk) begin
    if (reset) begin
      phasor1_re <= 12'sd1023;
      phasor1_im <= 12'sd0;
    end else begin
      phasor1_re <= update_phasor_re;
      phasor1_im <= update_phasor_im;
    end
  end

  // PHASOR OPERANDS
  // Both rotators share the phasor and its sum and difference. A phasor's
  // parts lie within +-1023, so both fit in 12 bits.
  always_ff @(posedge clk) begin
    phasor_re                 <= delay_tag_pipe[DELAY_TAG_STAGES-5] ? phasor1_re : phasor0_re;
    phasor_im                 <= delay_tag_pipe[DELAY_TAG_STAGES-5] ? phasor1_im : phasor0_im;
    operand_phasor_re         <= phasor_re;
    operand_phasor_difference <= phasor_im - phasor_re;
    operand_phasor_sum        <= phasor_re + phasor_im;
  end

  // ROTATORS
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    ulc_rotator u_rotator (
      .clk               (clk),
      .weight_i          (operand_weight_i[layer]),
      .weight_q          (operand_weight_q[layer]),
      .weight_sum        (operand_weight_sum[layer]),
      .phasor_re         (operand_phasor_re),
      .phasor_difference (operand_phasor_difference),
      .phasor_sum        (operand_phasor_sum),
      .rotated_i         (rotated_i[layer]),
      .rotated_q         (rotated_q[layer])
    );
  end

  // WEIGHT REGISTERS
  // Each holds I, Q and their sum, which the layer multiplier's three
  // products take.
  always_ff @(posedge clk) begin
    weight0 <= {rotated_i[0], rotated_q[0], 13'(signed'(rotated_i[0])) + 13'(signed'(rotated_q[0]))};
    weight1 <= {rotated_i[1], rotated_q[1], 13'(signed'(rotated_i[1])) + 13'(signed'(rotated_q[1]))};
  end

  assign weight0_i   = weight0[36:25];
  assign weight0_q   = weight0[24:13];
  assign weight0_sum = weight0[12:0];
  assign weight1_i   = weight1[36:25];
  assign weight1_q   = weight1[24:13];
  assign weight1_sum = weight1[12:0];

endmodule
