// Weight table of 256 entries in two SRAMs, with the prefetch read and the holding register.
module ulc_weight_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        load,            // prefetch read
  input  logic [7:0]  load_index,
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

  logic        write;
  logic        enable;
  logic [7:0]  address;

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
  // The prefetch read has the port first. A write that meets it waits one
  // cycle in the holding register, and the next entry's first word cannot
  // overwrite it before then. The flag has no reset, so that a write taken
  // before reset completes in reset. Reset stops the prefetch reads, so the
  // flag falls within a cycle of its last set, an unknown one included.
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
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= load;
    end
  end

endmodule
