// Configuration packet decoder: framing, checks and one-cycle commands to the other units.
module ulc_cfg_decoder (
  input  logic        clk,
  input  logic        reset,             // synchronous, active high
  input  logic        scan_en,

  input  logic        word_valid,        // cfg port registers
  input  logic        word_last,
  input  logic [31:0] word_data,

  output logic        timebase_run,
  output logic        timing_write,
  output logic [15:0] symbol_length,
  output logic [15:0] pilot_offset,
  output logic [11:0] pilot_length,      // 4096 wraps to 0
  output logic [7:0]  pilot_period,
  output logic        index_write,
  output logic [7:0]  weight_index,

  output logic        swap_request,
  output logic        pilot_write,
  output logic [7:0]  pilot_address,
  output logic [31:0] pilot_data,

  output logic        clear_overflow,

  output logic        gains_write,
  output logic [7:0]  gain_kp,
  output logic [7:0]  gain_ki,
  output logic        ratio_write,
  output logic [23:0] ratio,
  output logic        preset_valid,
  output logic [2:0]  preset_subarray,
  output logic [18:0] preset_delay,

  output logic [3:0]  pcfg_valid,
  output logic [1:0]  pcfg_word,
  output logic [7:0]  pcfg_entry,
  output logic [31:0] pcfg_data
);

  localparam logic [7:0] CHECK_FIELD = 8'hA5;

  localparam logic [3:0] OPCODE_WEIGHT    = 4'h1;
  localparam logic [3:0] OPCODE_PILOT     = 4'h2;
  localparam logic [3:0] OPCODE_GAINS     = 4'h3;
  localparam logic [3:0] OPCODE_THRESHOLD = 4'h4;
  localparam logic [3:0] OPCODE_PRESET    = 4'h5;
  localparam logic [3:0] OPCODE_RATIO     = 4'h6;
  localparam logic [3:0] OPCODE_TIMING    = 4'h7;
  localparam logic [3:0] OPCODE_COMMAND   = 4'h8;

  // FRAMING

  // No reset: these follow the pins through reset, so that the first word
  // after reset is a header only if the cycle before it ended a packet.
  logic        previous_valid;
  logic        previous_last;

  logic        header_word;
  logic        payload_word;
  logic        collecting;
  logic [2:0]  word_count;         // words of the packet so far, saturating

  always_ff @(posedge clk) begin
    previous_valid <= word_valid;
    previous_last  <= word_last;
  end

  assign header_word  = word_valid & (~previous_valid | previous_last);
  assign payload_word = word_valid & ~header_word & collecting;

  always_ff @(posedge clk) begin
    if (reset) begin
      collecting <= 1'b0;
    end else if (header_word) begin
      collecting <= ~word_last;
    end else if (payload_word & word_last) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      word_count <= 3'd1;
    end else if (payload_word & (word_count != 3'd7)) begin
      word_count <= word_count + 3'd1;
    end
  end

  // HEADER AND PAYLOAD BUFFER

  logic        header_clk;
  logic [3:0]  opcode;
  logic        check_good;
  logic [15:0] operand;

  ulc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_word),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    opcode     <= word_data[23:20];
    check_good <= (word_data[31:24] == CHECK_FIELD);
    operand    <= word_data[15:0];
  end

  logic [31:0] payload [3];

  for (genvar k = 0; k < 3; k++) begin : g_payload
    logic        load;
    logic        gated_clk;
    logic [31:0] held;

    assign load = payload_word & (word_count == 3'(k + 1));

    ulc_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= word_data;
    end

    assign payload[k] = held;
  end

  // PACKET CHECK

  logic [3:0]  packet_opcode;
  logic        packet_check;
  logic [2:0]  words_before;       // words of the packet ahead of the last one
  logic [2:0]  expected_before;
  logic        opcode_known;
  logic        packet_end;
  logic        packet_good;

  assign packet_opcode = header_word ? word_data[23:20] : opcode;
  assign packet_check  = header_word ? (word_data[31:24] == CHECK_FIELD) : check_good;
  assign words_before  = header_word ? 3'd0 : word_count;

  always_comb begin
    opcode_known    = 1'b1;
    expected_before = 3'd1;
    case (packet_opcode)
      OPCODE_WEIGHT:  expected_before = 3'd3;
      OPCODE_TIMING:  expected_before = 3'd2;
      OPCODE_COMMAND: expected_before = 3'd0;
      OPCODE_PILOT,
      OPCODE_GAINS,
      OPCODE_THRESHOLD,
      OPCODE_PRESET,
      OPCODE_RATIO:   expected_before = 3'd1;
      default:        opcode_known = 1'b0;
    endcase
  end

  assign packet_end  = word_last & (header_word | payload_word);
  assign packet_good = packet_end & packet_check & opcode_known & (words_before == expected_before);

  // ACTIONS

  // Each action is a register one cycle after the last word, and its data
  // come from the header and payload registers, which the next packet can
  // overwrite one cycle later at the earliest.
  logic       act_weight;
  logic       act_threshold;
  logic [4:0] drain_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      act_weight     <= 1'b0;
      pilot_write    <= 1'b0;
      gains_write    <= 1'b0;
      act_threshold  <= 1'b0;
      preset_valid   <= 1'b0;
      ratio_write    <= 1'b0;
      timing_write   <= 1'b0;
      swap_request   <= 1'b0;
      clear_overflow <= 1'b0;
      index_write    <= 1'b0;
    end else begin
      act_weight     <= packet_good & (packet_opcode == OPCODE_WEIGHT);
      pilot_write    <= packet_good & (packet_opcode == OPCODE_PILOT);
      gains_write    <= packet_good & (packet_opcode == OPCODE_GAINS);
      act_threshold  <= packet_good & (packet_opcode == OPCODE_THRESHOLD);
      preset_valid   <= packet_good & (packet_opcode == OPCODE_PRESET);
      ratio_write    <= packet_good & (packet_opcode == OPCODE_RATIO);
      timing_write   <= packet_good & (packet_opcode == OPCODE_TIMING) & ~timebase_run & (drain_count == 5'd0);
      swap_request   <= packet_good & (packet_opcode == OPCODE_COMMAND) & word_data[2];
      clear_overflow <= packet_good & (packet_opcode == OPCODE_COMMAND) & word_data[3];
      index_write    <= packet_good & (packet_opcode == OPCODE_COMMAND) & word_data[4];
    end
  end

  // Stop wins over start in one command word.
  always_ff @(posedge clk) begin
    if (reset) begin
      timebase_run <= 1'b0;
    end else if (packet_good & (packet_opcode == OPCODE_COMMAND)) begin
      timebase_run <= ~word_data[1] & (word_data[0] | timebase_run);
    end
  end

  // The last samples of a stopped run are still counted for 21 cycles after
  // the stop, with the timing registers. A timing packet is therefore taken
  // only if it ends 19 cycles or more after the stop command.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= 5'd0;
    end else if (packet_good & (packet_opcode == OPCODE_COMMAND) & word_data[1] & timebase_run) begin
      drain_count <= 5'd18;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign weight_index    = operand[15:8];
  assign pilot_address   = operand[7:0];
  assign pilot_data      = payload[0];
  assign gain_kp         = payload[0][7:0];
  assign gain_ki         = payload[0][15:8];
  assign ratio           = payload[0][23:0];
  assign preset_subarray = operand[2:0];
  assign preset_delay    = payload[0][18:0];
  assign symbol_length   = payload[0][15:0];
  assign pilot_offset    = payload[0][31:16];
  assign pilot_length    = payload[1][11:0];
  assign pilot_period    = payload[1][23:16];

  // PARTITION CONFIGURATION BUS

  // A weight entry goes out as words 0, 1 and 2 in three cycles. A threshold
  // that meets the last of them waits one cycle; its value stays in payload 0
  // because the next packet's first payload word lands at that edge at the
  // earliest.
  logic [1:0]  weight_step;        // words of the entry still to send
  logic        entry_start;
  logic        threshold_waiting;
  logic        threshold_send;
  logic        bus_load;
  logic        bus_clk;

  assign entry_start    = act_weight & ~reset;
  assign threshold_send = (act_threshold | threshold_waiting) & (weight_step == 2'd0) & ~reset;
  assign bus_load       = entry_start | (weight_step != 2'd0) | threshold_send;

  // Reset starts no entry but lets one that has started send its last two
  // words, so that every weight packet that ended before the reset reached
  // the decoder is written. The shift counts 2, 1, 0 and also clears an
  // unknown count within two cycles of reset.
  always_ff @(posedge clk) begin
    if (entry_start) begin
      weight_step <= 2'd2;
    end else begin
      weight_step <= weight_step >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_waiting <= 1'b0;
    end else begin
      threshold_waiting <= (act_threshold | threshold_waiting) & ~threshold_send;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_start) begin
      pcfg_valid <= 4'b0001 << operand[9:8];
    end else if (threshold_send) begin
      pcfg_valid <= 4'b1111;
    end else if (weight_step == 2'd0) begin
      pcfg_valid <= 4'b0000;
    end
  end

  ulc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (entry_start) begin
      pcfg_word  <= 2'd0;
      pcfg_entry <= operand[7:0];
      pcfg_data  <= payload[0];
    end else if (weight_step == 2'd2) begin
      pcfg_word  <= 2'd1;
      pcfg_data  <= payload[1];
    end else if (weight_step == 2'd1) begin
      pcfg_word  <= 2'd2;
      pcfg_data  <= payload[2];
    end else begin
      pcfg_word  <= 2'd3;
      pcfg_data  <= {16'd0, payload[0][15:0]};
    end
  end

endmodule
