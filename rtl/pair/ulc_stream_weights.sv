// Weight and phasor banks of one stream, its table of effective weights and the rotator that fills it.
module ulc_stream_weights #(
  parameter int DELAY_TAG_STAGES = 9, // from the delay commit to the weight selection
  parameter int AHEAD_STAGES     = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               symbol_start,   // the selection moves to the next symbol after this cycle
  input  logic               symbol_soon,    // a symbol start within the next four cycles
  input  logic [AHEAD_STAGES-1:0] symbol_ahead, // symbol starts up to the first sample of an update committed now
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

  // Entry k of the effective weight table rotates the raw bank of symbol
  // parity k[2], layer k[0], by phasor bank k[1]. Each parity owns one raw
  // bank, and the third takes the next prefetch. A parity takes the raw bank
  // of its next symbol only when the symbol in use no longer needs its
  // entries.
  localparam logic [7:0] PARITY0_ENTRIES      = 8'b0000_1111;
  localparam logic [7:0] PARITY1_ENTRIES      = 8'b1111_0000;
  localparam logic [7:0] PHASOR_BANK0_ENTRIES = 8'b0011_0011;
  localparam logic [7:0] PHASOR_BANK1_ENTRIES = 8'b1100_1100;

  logic                        symbol_tag;     // parity of the symbol at the selection
  logic                        load_tag;       // parity of the next prefetch
  logic [1:0]                  load_bank;      // the raw bank that no parity owns
  logic [1:0]                  write_bank;
  logic [1:0][1:0]             parity_bank;    // raw bank of each parity
  logic [1:0]                  parity_waiting; // owned by a symbol that has not started
  logic [1:0]                  parity_second;  // owned by a second symbol that has not started
  logic                        two_soon;       // two symbol starts in the last four stages
  logic                        held;           // a prefetch waits for its parity
  logic                        held_tag;
  logic                        load_busy;
  logic                        held_busy;
  logic                        take;
  logic                        take_held;
  logic                        take_tag;
  logic                        delay_tag;
  logic [DELAY_TAG_STAGES-1:0] delay_tag_pipe;
  logic                        selected_delay_tag;

  logic [2:0][47:0]            raw_bank;
  logic                        phasor0_clk;
  logic                        phasor1_clk;
  logic signed [11:0]          phasor0_re;
  logic signed [11:0]          phasor0_im;
  logic signed [11:0]          phasor1_re;
  logic signed [11:0]          phasor1_im;

  logic [7:0]                  raw_marks;
  logic [7:0]                  held_marks;
  logic [7:0]                  phasor_marks;
  logic [7:0]                  pending;
  logic [7:0]                  urgent;      // pending after a phasor write or a held prefetch
  logic [7:0]                  first;       // urgent, for the first samples of a held prefetch
  logic [7:0]                  first_marks;
  logic [AHEAD_STAGES-1:0]     ahead_delay_tag; // delay tag of the sample at each symbol start
  logic                        held_first_tag;  // delay tag of the held symbol's first sample
  logic                        starts_ahead;
  logic                        two_ahead;
  logic                        skip_current;
  logic                        skip_next;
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
  // The symbol and delay tags belong to the sample one cycle ahead of the
  // multiplier. The delay tag toggles at the commit and reaches the weight
  // selection with the first sample whose window was formed with the new
  // delay.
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

  // PREFETCH ORDER
  // Each prefetch is for the next symbol that has none yet, so the parities
  // take prefetches alternately. A parity is busy while its owner does not
  // end within four cycles. The symbol in use ends when a start is in the
  // last four alignment stages, and a symbol that has not started when two
  // are, so a parity can have two owners that have not started. An owner
  // that has not started on the parity in use is the symbol two ahead, whose
  // end is three starts away, so that parity stays busy until the next
  // symbol starts. A prefetch
  // of a busy parity is held in the free raw bank until the parity is free,
  // so that the rotator's first result for it lands after the last selection
  // of the symbol before. A prefetch that comes while one is held finds its
  // own parity busy too, and replaces the held one in that bank. When a
  // parity takes a bank, its old bank becomes the free one, and a prefetch in
  // that cycle is written there.
  function automatic logic parity_busy(logic parity);
    return parity_waiting[parity] ? (parity_second[parity] | (parity == symbol_tag) | !two_soon)
                                  : ((parity == symbol_tag) & !symbol_soon);
  endfunction

  // Symbol starts are at least two stages apart.
  assign two_soon = (symbol_ahead[AHEAD_STAGES-1] & (symbol_ahead[AHEAD_STAGES-3] | symbol_ahead[AHEAD_STAGES-4]))
                  | (symbol_ahead[AHEAD_STAGES-2] & symbol_ahead[AHEAD_STAGES-4]);

  assign held_tag   = !load_tag;
  assign load_busy  = parity_busy(load_tag);
  assign held_busy  = parity_busy(held_tag);
  assign take_held  = held & !held_busy;
  assign take       = (entry_valid & !load_busy) | take_held;
  assign take_tag   = take_held ? held_tag : load_tag;
  assign write_bank = take_held ? parity_bank[held_tag] : load_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_tag       <= 1'b1;
      load_bank      <= 2'd2;
      parity_bank    <= {2'd1, 2'd0};
      parity_waiting <= '0;
      parity_second  <= '0;
      held           <= 1'b0;
    end else begin
      if (entry_valid) begin
        load_tag <= !load_tag;
      end
      if (take) begin
        load_bank             <= parity_bank[take_tag];
        parity_bank[take_tag] <= load_bank;
      end
      for (int parity = 0; parity < 2; parity++) begin
        if (take && take_tag == 1'(parity)) begin
          parity_waiting[parity] <= 1'b1;
          parity_second[parity]  <= parity_waiting[parity] & !(symbol_start && symbol_tag != 1'(parity));
        end else if (symbol_start && symbol_tag != 1'(parity)) begin
          parity_waiting[parity] <= parity_second[parity];
          parity_second[parity]  <= 1'b0;
        end
      end
      held <= (held & held_busy) | (entry_valid & (load_busy | take_held));
    end
  end

  // RAW WEIGHT BANKS
  for (genvar b = 0; b < 3; b++) begin : g_raw
    logic        raw_clk;
    logic [47:0] value;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid & (write_bank == 2'(b))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      value <= entry;
    end

    assign raw_bank[b] = value;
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
  // A parity that takes a raw bank marks its entries in the same cycle, and
  // a new phasor marks its bank's entries. A mark wins over the issue of that
  // entry in that cycle, because the operands just taken are the old bank, so
  // a stale result is always followed by a fresh one. Reset marks every
  // entry, so the table is rebuilt from the raw banks as they are and the
  // reset phasors.
  function automatic logic [7:0] bank_entries(logic bank);
    return bank ? PHASOR_BANK1_ENTRIES : PHASOR_BANK0_ENTRIES;
  endfunction

  function automatic logic [7:0] parity_entries(logic parity);
    return parity ? PARITY1_ENTRIES : PARITY0_ENTRIES;
  endfunction

  assign raw_marks = take ? parity_entries(take_tag) : '0;

  // A held prefetch's symbol can start two cycles after the symbol before it
  // ends. When it takes its parity, the alignment stages hold the start of
  // the symbol before it, and of the parity's owner if that has not started,
  // above its own start if that has entered them. Its entries are urgent
  // only in the phasor banks that its own samples select, and those of its
  // first sample's bank go first.
  for (genvar j = 0; j < AHEAD_STAGES; j++) begin : g_ahead_tag
    localparam int STAGE = j + DELAY_TAG_STAGES - AHEAD_STAGES - 1;

    if (STAGE >= 0) begin : g_formed
      assign ahead_delay_tag[j] = delay_tag_pipe[STAGE];
    end else if (STAGE == -1) begin : g_forming
      assign ahead_delay_tag[j] = delay_tag;
    end else begin : g_later
      assign ahead_delay_tag[j] = delay_tag ^ update_valid;
    end
  end

  always_comb begin
    logic [1:0] starts_left;
    starts_left    = parity_waiting[held_tag] ? 2'd2 : 2'd1;
    held_first_tag = delay_tag ^ update_valid;
    for (int j = AHEAD_STAGES - 1; j >= 0; j--) begin
      if (symbol_ahead[j]) begin
        if (starts_left == 2'd0) begin
          held_first_tag = ahead_delay_tag[j];
        end
        starts_left = starts_left - 2'd1;
      end
    end
  end

  assign held_marks  = !take_held ? '0
                     : raw_marks & (bank_entries(held_first_tag) | bank_entries(delay_tag ^ update_valid));
  assign first_marks = !take_held ? '0
                     : raw_marks & bank_entries(held_first_tag);

  // A new phasor leaves out a parity whose symbols all end before its first
  // sample: the next symbol's when two symbols start by then, and the
  // current one's when one starts, in both cases only while the parity has
  // no later owner yet. That owner's take marks the parity's entries again.
  assign starts_ahead = symbol_ahead != '0;
  assign two_ahead    = (symbol_ahead & (symbol_ahead - 1'b1)) != '0;
  assign skip_current = starts_ahead & !parity_waiting[symbol_tag] & !(take & (take_tag == symbol_tag));
  assign skip_next    = two_ahead & !parity_second[!symbol_tag] & !(take & (take_tag != symbol_tag));

  assign phasor_marks = !update_valid ? '0
                      : bank_entries(!delay_tag)
                        & ~(skip_current ? parity_entries(symbol_tag) : '0)
                        & ~(skip_next ? parity_entries(!symbol_tag) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '1;
      urgent  <= '0;
      first   <= '0;
    end else begin
      pending <= (pending & ~grant) | raw_marks | phasor_marks;
      urgent  <= (urgent & ~grant) | held_marks | phasor_marks;
      first   <= (first & ~grant) | first_marks;
    end
  end

  // ISSUE
  // Urgent entries go first, because a new phasor's first sample is selected
  // F + 1 cycles after the phasor write and a held symbol's first sample six
  // cycles after it takes its parity, where other symbols' first samples come
  // 25 cycles after their prefetch.
  assign candidates = (first != '0)  ? first
                    : (urgent != '0) ? urgent
                    :                  pending;
  assign grant      = candidates & (~candidates + 8'd1);

  always_comb begin
    grant_entry = '0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        grant_entry = 3'(k);
      end
    end
  end

  assign operand_bank      = raw_bank[parity_bank[grant_entry[2]]];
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
