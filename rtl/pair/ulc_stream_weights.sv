// Raw weight slots and phasor banks of one stream, and the two rotators that weight each sample.
module ulc_stream_weights #(
  parameter int DELAY_TAG_STAGES = 9,  // from the delay commit to the weight selection
  parameter int ENTRY_SLOTS      = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               symbol_start_early, // the selection moves to the next symbol three cycles later
  input  logic               entry_valid,
  input  logic        [47:0] entry,              // layer 1 {I, Q} in 47:24, layer 0 in 23:0
  input  logic               update_valid,
  input  logic signed [11:0] update_phasor_re,
  input  logic signed [11:0] update_phasor_im,
  output logic signed [11:0] weight0_i,
  output logic signed [11:0] weight0_q,
  output logic signed [11:0] weight1_i,
  output logic signed [11:0] weight1_q
);

  localparam int SLOT_BITS = $clog2(ENTRY_SLOTS);

  // The weight register loaded in cycle t serves the sample at the
  // multipliers in t + 1. Its raw entry is read in t - 2 and its phasor in
  // t - 3, and the two rotators multiply in t - 1.
  logic [SLOT_BITS-1:0]          write_slot;     // slot of the next prefetch
  logic [SLOT_BITS-1:0]          read_slot;      // slot of the symbol selected two cycles later
  logic [ENTRY_SLOTS-1:0][47:0]  slot_entry;
  logic [47:0]                   operand_entry;

  logic                          delay_tag;
  logic [DELAY_TAG_STAGES-4:0]   delay_tag_pipe;
  logic                          phasor0_clk;
  logic                          phasor1_clk;
  logic signed [11:0]            phasor0_re;
  logic signed [11:0]            phasor0_im;
  logic signed [11:0]            phasor1_re;
  logic signed [11:0]            phasor1_im;
  logic signed [11:0]            phasor_re;      // phasor of the sample selected three cycles later
  logic signed [11:0]            phasor_im;

  logic signed [11:0]            rotated0_i;
  logic signed [11:0]            rotated0_q;
  logic signed [11:0]            rotated1_i;
  logic signed [11:0]            rotated1_q;
  logic [23:0]                   weight0;
  logic [23:0]                   weight1;

  // ENTRY SLOTS
  // Each prefetch is for the next symbol that has none yet, in the order of
  // the symbols, and it is written 25 cycles before the selection of its
  // symbol's first sample. Every prefetch takes the next slot, and the
  // selection moves to the next slot at each symbol start, so a symbol reads
  // the slot of its own prefetch however short it and the symbols around it
  // are. Symbol starts are at least two cycles apart, so a slot is written
  // again 16 prefetches later, at least five cycles after the selection has
  // left it and eight after its last read. Reset leaves the selection on
  // slot 0 and the first prefetch goes to slot 1, for the first symbol.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= SLOT_BITS'(1);
      read_slot  <= '0;
    end else begin
      write_slot <= write_slot + SLOT_BITS'(entry_valid);
      read_slot  <= read_slot + SLOT_BITS'(symbol_start_early);
    end
  end

  for (genvar k = 0; k < ENTRY_SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [47:0] value;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid & (write_slot == SLOT_BITS'(k))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= entry;
    end

    assign slot_entry[k] = value;
  end

  assign operand_entry = slot_entry[read_slot];

  // DELAY TAG
  // The delay tag toggles at the commit, and reaches the weight selection
  // with the first sample whose window was formed with the new delay. The
  // pipe ends three stages short of the selection, where the phasor is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_tag      <= 1'b0;
      delay_tag_pipe <= '0;
    end else begin
      delay_tag      <= delay_tag ^ update_valid;
      delay_tag_pipe <= {delay_tag_pipe[DELAY_TAG_STAGES-5:0], delay_tag};
    end
  end

  // PHASOR BANKS
  // A new phasor goes to the bank of the new delay tag, which no sample in
  // flight selects: the bank's samples of two commits before are read by
  // DELAY_TAG_STAGES - 3 cycles after that commit, so two commits of one
  // stream need to be at least DELAY_TAG_STAGES - 3 cycles apart.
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

  always_ff @(posedge clk) begin
    phasor_re <= delay_tag_pipe[DELAY_TAG_STAGES-4] ? phasor1_re : phasor0_re;
    phasor_im <= delay_tag_pipe[DELAY_TAG_STAGES-4] ? phasor1_im : phasor0_im;
  end

  // ROTATORS
  ulc_rotator u_rotator0 (
    .clk       (clk),
    .weight_i  (operand_entry[23:12]),
    .weight_q  (operand_entry[11:0]),
    .phasor_re (phasor_re),
    .phasor_im (phasor_im),
    .rotated_i (rotated0_i),
    .rotated_q (rotated0_q)
  );

  ulc_rotator u_rotator1 (
    .clk       (clk),
    .weight_i  (operand_entry[47:36]),
    .weight_q  (operand_entry[35:24]),
    .phasor_re (phasor_re),
    .phasor_im (phasor_im),
    .rotated_i (rotated1_i),
    .rotated_q (rotated1_q)
  );

  // WEIGHT REGISTERS
  always_ff @(posedge clk) begin
    weight0 <= {rotated0_i, rotated0_q};
    weight1 <= {rotated1_i, rotated1_q};
  end

  assign weight0_i = weight0[23:12];
  assign weight0_q = weight0[11:0];
  assign weight1_i = weight1[23:12];
  assign weight1_q = weight1[11:0];

endmodule
