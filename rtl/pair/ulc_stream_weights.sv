// Weight and phasor banks of one stream, its table of effective weights and the rotator that fills it.
module ulc_stream_weights #(
  parameter int DELAY_TAG_STAGES = 9  // from the delay commit to the weight selection
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               symbol_start,   // the selection moves to the next symbol after this cycle
  input  logic               entry_valid,
  input  logic        [47:0] entry,          // layer 1 {I, Q} in 47:24, layer 0 in 23:0
  input  logic               update_valid,
  input  logic signed [11:0] update_phasor_re,
  input  logic signed [11:0] update_phasor_im,
  output logic signed [11:0] weight0_i,
  output logic signed [11:0] weight0_q,
  output logic signed [11:0] weight1_i,
  output logic signed [11:0] weight1_q
);

  // Entry k of the effective weight table rotates raw bank k[2], layer k[0],
  // by phasor bank k[1].
  localparam logic [7:0] RAW_BANK0_ENTRIES    = 8'b0000_1111;
  localparam logic [7:0] RAW_BANK1_ENTRIES    = 8'b1111_0000;
  localparam logic [7:0] PHASOR_BANK0_ENTRIES = 8'b0011_0011;
  localparam logic [7:0] PHASOR_BANK1_ENTRIES = 8'b1100_1100;

  logic                        symbol_tag;
  logic                        delay_tag;
  logic [DELAY_TAG_STAGES-1:0] delay_tag_pipe;
  logic                        selected_delay_tag;

  logic                        raw0_clk;
  logic                        raw1_clk;
  logic [47:0]                 raw_bank0;
  logic [47:0]                 raw_bank1;
  logic                        phasor0_clk;
  logic                        phasor1_clk;
  logic signed [11:0]          phasor0_re;
  logic signed [11:0]          phasor0_im;
  logic signed [11:0]          phasor1_re;
  logic signed [11:0]          phasor1_im;

  logic [7:0]                  raw_marks;
  logic [7:0]                  phasor_marks;
  logic [7:0]                  pending;
  logic [7:0]                  urgent;      // pending after a phasor write
  logic [7:0]                  candidates;
  logic [7:0]                  grant;
  logic [2:0]                  grant_entry;
  logic [47:0]                 operand_bank;
  logic [23:0]                 operand_weight;
  logic signed [11:0]          operand_phasor_re;
  logic signed [11:0]          operand_phasor_im;

  logic                        done;
  logic [2:0]                  done_entry;
  logic signed [11:0]          rotated_i;
  logic signed [11:0]          rotated_q;
  logic [7:0][23:0]            effective;

  logic [23:0]                 weight0;
  logic [23:0]                 weight1;

  // TAGS
  // Both tags belong to the sample one cycle ahead of the multiplier. The
  // delay tag toggles at the commit and reaches the weight selection with the
  // first sample whose window was formed with the new delay.
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_tag     <= 1'b0;
      delay_tag      <= 1'b0;
      delay_tag_pipe <= '0;
    end else begin
      symbol_tag     <= symbol_tag ^ symbol_start;
      delay_tag      <= delay_tag ^ update_valid;
      delay_tag_pipe <= {delay_tag_pipe[DELAY_TAG_STAGES-2:0], delay_tag};
    end
  end

  assign selected_delay_tag = delay_tag_pipe[DELAY_TAG_STAGES-1];

  // RAW WEIGHT BANKS
  // A prefetched entry goes to the bank that the current symbol does not use.
  ulc_clock_gate u_raw0_gate (
    .clk         (clk),
    .enable      (entry_valid & symbol_tag),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (raw0_clk)
  );

  ulc_clock_gate u_raw1_gate (
    .clk         (clk),
    .enable      (entry_valid & !symbol_tag),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (raw1_clk)
  );

  always_ff @(posedge raw0_clk) begin
    raw_bank0 <= entry;
  end

  always_ff @(posedge raw1_clk) begin
    raw_bank1 <= entry;
  end

  // PHASOR BANKS
  // A new phasor goes to the bank that the samples in flight do not use.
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

  // PENDING ENTRIES
  // A bank write marks its four entries in the same cycle. A mark wins over
  // the issue of that entry in that cycle, because the operands just taken
  // are the old bank, so a stale result is always followed by a fresh one.
  // Reset marks every entry, so the table is rebuilt from the raw banks as
  // they are and the reset phasors.
  assign raw_marks    = !entry_valid ? '0
                      : symbol_tag   ? RAW_BANK0_ENTRIES
                      :                RAW_BANK1_ENTRIES;
  assign phasor_marks = !update_valid ? '0
                      : delay_tag     ? PHASOR_BANK0_ENTRIES
                      :                 PHASOR_BANK1_ENTRIES;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '1;
      urgent  <= '0;
    end else begin
      pending <= (pending & ~grant) | raw_marks | phasor_marks;
      urgent  <= (urgent & ~grant) | phasor_marks;
    end
  end

  // ISSUE
  // Entries of a new phasor go first, because its first sample is selected
  // F + 1 cycles after the phasor write, and a new symbol's first sample 25
  // cycles after the raw write.
  assign candidates = (urgent != '0) ? urgent : pending;
  assign grant      = candidates & (~candidates + 8'd1);

  always_comb begin
    grant_entry = '0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        grant_entry = 3'(k);
      end
    end
  end

  assign operand_bank      = grant_entry[2] ? raw_bank1 : raw_bank0;
  assign operand_weight    = grant_entry[0] ? operand_bank[47:24] : operand_bank[23:0];
  assign operand_phasor_re = grant_entry[1] ? phasor1_re : phasor0_re;
  assign operand_phasor_im = grant_entry[1] ? phasor1_im : phasor0_im;

  // ROTATOR
  ulc_rotator u_rotator (
    .clk         (clk),
    .reset       (reset),
    .start       (pending != '0),
    .start_entry (grant_entry),
    .weight_i    (operand_weight[23:12]),
    .weight_q    (operand_weight[11:0]),
    .phasor_re   (operand_phasor_re),
    .phasor_im   (operand_phasor_im),
    .done        (done),
    .done_entry  (done_entry),
    .rotated_i   (rotated_i),
    .rotated_q   (rotated_q)
  );

  // EFFECTIVE WEIGHT TABLE
  for (genvar k = 0; k < 8; k++) begin : g_effective
    logic        entry_clk;
    logic [23:0] value;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (done & (done_entry == 3'(k))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {rotated_i, rotated_q};
    end

    assign effective[k] = value;
  end

  // WEIGHT SELECTION
  always_ff @(posedge clk) begin
    weight0 <= effective[{symbol_tag, selected_delay_tag, 1'b0}];
    weight1 <= effective[{symbol_tag, selected_delay_tag, 1'b1}];
  end

  assign weight0_i = weight0[23:12];
  assign weight0_q = weight0[11:0];
  assign weight1_i = weight1[23:12];
  assign weight1_q = weight1[11:0];

endmodule
