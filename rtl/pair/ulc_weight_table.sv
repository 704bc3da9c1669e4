// Weight table of 256 entries in two SRAMs, with the queue of prefetched indices, the symbol read and the holding register.
module ulc_weight_table #(
  parameter int INDEX_SLOTS = 11
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        prefetch,        // the index of the next symbol that has none yet
  input  logic [7:0]  prefetch_index,
  input  logic        load,            // read of the next symbol's entry
  input  logic        config_valid,
  input  logic [1:0]  config_word,
  input  logic [7:0]  config_entry,
  input  logic [31:0] config_data,
  output logic        entry_valid,     // read data in the cycle after the read
  output logic [95:0] entry
);

  logic        hold0_clk;
  logic        hold1_clk;
  logic        hold2_clk;
  logic [31:0] hold0;        // entry bits 31:0
  logic [31:0] hold1;
  logic [31:0] hold2;
  logic [7:0]  write_entry;
  logic        write_pending;

  localparam int SLOT_BITS = $clog2(INDEX_SLOTS);

  logic [SLOT_BITS-1:0]              write_slot;
  logic [SLOT_BITS-1:0]              read_slot;
  logic [INDEX_SLOTS-1:0][7:0]       slot_index;
  logic [7:0]                        load_index;

  logic        write;
  logic        enable;
  logic [7:0]  address;

  // INDEX QUEUE
  // Each prefetch is for the next symbol that has none yet, so prefetches
  // come in the order of the symbols, one for each symbol, and each load
  // reads the oldest index. A prefetch at the partition pins is written into
  // its slot 15 cycles before its symbol's start is at the pins, and the
  // load reads it 7 cycles after that start. Symbol starts are at least two
  // cycles apart, so at most 11 indices are held, and a slot is written again
  // 11 prefetches later, at the earliest at the clock edge of its load, which
  // still reads the old index. Reset empties the queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (prefetch) begin
        write_slot <= (write_slot == SLOT_BITS'(INDEX_SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (load) begin
        read_slot <= (read_slot == SLOT_BITS'(INDEX_SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < INDEX_SLOTS; k++) begin : g_slot
    logic       slot_clk;
    logic [7:0] value;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch & (write_slot == SLOT_BITS'(k))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= prefetch_index;
    end

    assign slot_index[k] = value;
  end

  assign load_index = slot_index[read_slot];

  // HOLDING REGISTER
  ulc_clock_gate u_hold0_gate (
    .clk         (clk),
    .enable      (config_valid & (config_word == 2'd0)),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (hold0_clk)
  );

  ulc_clock_gate u_hold1_gate (
    .clk         (clk),
    .enable      (config_valid & (config_word == 2'd1)),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (hold1_clk)
  );

  ulc_clock_gate u_hold2_gate (
    .clk         (clk),
    .enable      (config_valid & (config_word == 2'd2)),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (hold2_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= config_data;
  end

  always_ff @(posedge hold1_clk) begin
    hold1 <= config_data;
  end

  always_ff @(posedge hold2_clk) begin
    hold2       <= config_data;
    write_entry <= config_entry;
  end

  // WRITE REQUEST
  // The load has the port first. A write that meets it waits one
  // cycle in the holding register, and the next entry's first word cannot
  // overwrite it before then. The flag has no reset, so that a write taken
  // before reset completes in reset. Reset stops the loads, so the flag falls
  // within a cycle of its last set, an unknown one included.
  always_ff @(posedge clk) begin
    write_pending <= (config_valid & (config_word == 2'd2)) | (write_pending & load);
  end

  // SRAM PORT
  assign write   = write_pending & !load;
  assign enable  = load | write_pending;
  assign address = load ? load_index : write_entry;

  ulc_sram_256x64 u_low (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write),
    .address      (address),
    .write_data   ({hold1, hold0}),
    .read_data    (entry[63:0])
  );

  ulc_sram_256x32 u_high (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write),
    .address      (address),
    .write_data   (hold2),
    .read_data    (entry[95:64])
  );

  // READ DATA VALID
  // It has no reset, so that a load in the first reset cycle still reaches
  // the stream weights. Reset clears the loads, so it is low from the
  // second reset cycle on.
  always_ff @(posedge clk) begin
    entry_valid <= load;
  end

endmodule
