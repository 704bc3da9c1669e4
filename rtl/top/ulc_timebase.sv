// Timebase: aligned-sample counters and the symbol, weight and pilot signals of every partition.
module ulc_timebase (
  input  logic             clk,
  input  logic             reset,             // synchronous, active high
  input  logic             scan_en,

  input  logic             run,               // decoder run flag
  input  logic             timing_write,
  input  logic [15:0]      symbol_length,
  input  logic [15:0]      pilot_offset,
  input  logic [11:0]      pilot_length,      // 4096 wraps to 0
  input  logic [7:0]       pilot_period,
  input  logic             index_write,
  input  logic [7:0]       weight_index,

  output logic             chip_read,         // pilot store requests, stage 1
  output logic [7:0]       chip_address,
  output logic [3:0]       chip_lane,
  output logic             chip_first,
  output logic             chip_shift,
  input  logic [5:0]       chips,             // pilot store, stage 5

  output logic             tree_valid,

  output logic [3:0]       tb_symbol_start,
  output logic [3:0]       tb_weight_load,
  output logic [3:0][7:0]  tb_weight_index,
  output logic [3:0]       tb_pilot_window,
  output logic [3:0]       tb_pilot_last,
  output logic [3:0][5:0]  tb_chips
);

  // Stage k of aligned sample m is cycle F - 18 + k, where F is the cycle in
  // which the sample is in the interpolator output registers, so stage 6 is
  // at the partition pins 12 cycles ahead of it. The run flag rises in cycle
  // c_start + 2 and F of sample 0 is c_start + 40, which gives the taps below.
  localparam int LEAD_TAP  = 8;       // stage 4 of sample m_k - 16
  localparam int MAIN_TAP  = 20;      // stage 0
  localparam int TREE_TAP  = 43;      // adder tree output, F + 5
  localparam int HISTORY   = 31;

  // RUN DELAY

  logic [TREE_TAP:1] run_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[TREE_TAP-1:1], run};
    end
  end

  assign tree_valid = run_delay[TREE_TAP];

  // TIMING REGISTERS

  // Kept as the last position of a symbol, the position before the window
  // and the last symbol of a period, so that the counters compare without an
  // adder in the path.
  logic        timing_clk;
  logic [15:0] symbol_last;
  logic [15:0] offset_before;
  logic        offset_zero;
  logic [11:0] window_length;
  logic [7:0]  period_last;

  ulc_clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (timing_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  always_ff @(posedge timing_clk) begin
    if (reset) begin
      symbol_last   <= 16'd63;
      offset_before <= 16'hFFFF;
      offset_zero   <= 1'b1;
      window_length <= 12'd1;
      period_last   <= 8'd0;
    end else begin
      symbol_last   <= symbol_length - 16'd1;
      offset_before <= pilot_offset - 16'd1;
      offset_zero   <= (pilot_offset == 16'd0);
      window_length <= pilot_length;
      period_last   <= pilot_period - 8'd1;
    end
  end

  // WEIGHT INDEX

  // Symbol k takes the index set by the last command that arrived 64 cycles
  // or more before F of its first sample. That is 34 cycles before the lead
  // counter reaches the symbol, and before the start command itself for
  // symbol 0, so the index register's recent values are kept. Until the
  // history has filled since reset it stands for the reset value.
  logic       index_clk;
  logic [7:0] index_register;
  logic [7:0] index_history [HISTORY];
  logic [4:0] history_fill;
  logic [7:0] index_at_cutoff;

  ulc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (reset) begin
      index_register <= 8'd0;
    end else begin
      index_register <= weight_index;
    end
  end

  always_ff @(posedge clk) begin
    index_history[0] <= index_register;
    for (int k = 1; k < HISTORY; k++) begin
      index_history[k] <= index_history[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_fill <= 5'd0;
    end else if (history_fill != 5'(HISTORY)) begin
      history_fill <= history_fill + 5'd1;
    end
  end

  assign index_at_cutoff = (history_fill == 5'(HISTORY)) ? index_history[HISTORY-1] : 8'd0;

  // LEAD COUNTER

  // Runs 16 samples ahead, so that each weight load reaches the partitions
  // 16 cycles before the symbol start that it prepares. The decoder keeps the
  // timing registers still while any run is counted.
  logic        lead_run;
  logic [15:0] lead_position;
  logic        weight_load_stage5;
  logic [7:0]  weight_index_stage5;

  assign lead_run = run_delay[LEAD_TAP];

  always_ff @(posedge clk) begin
    if (~lead_run) begin
      lead_position <= 16'd0;
    end else if (lead_position == symbol_last) begin
      lead_position <= 16'd0;
    end else begin
      lead_position <= lead_position + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_load_stage5 <= 1'b0;
    end else begin
      weight_load_stage5 <= lead_run & (lead_position == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (lead_run & (lead_position == 16'd0)) begin
      weight_index_stage5 <= index_at_cutoff;
    end
  end

  // MAIN COUNTER

  logic        main_run;
  logic [15:0] position;
  logic [7:0]  phase;              // symbol number modulo pilot_period
  logic [11:0] next_chip;          // chip n + 1 of the sample in the window
  logic        in_window;
  logic        symbol_wrap;
  logic        period_wrap;
  logic        window_symbol_next;
  logic        offset_next;
  logic        window_start_next;
  logic        window_end;

  assign main_run           = run_delay[MAIN_TAP];
  assign symbol_wrap        = (position == symbol_last);
  assign period_wrap        = (phase == period_last);
  assign window_symbol_next = symbol_wrap ? period_wrap : (phase == 8'd0);
  assign offset_next        = symbol_wrap ? offset_zero : (position == offset_before);
  assign window_start_next  = window_symbol_next & offset_next;
  assign window_end         = in_window & (next_chip == window_length);

  always_ff @(posedge clk) begin
    if (~main_run) begin
      position  <= 16'd0;
      phase     <= 8'd0;
      next_chip <= 12'd1;
      in_window <= offset_zero;
    end else begin
      position  <= symbol_wrap ? 16'd0 : position + 16'd1;
      phase     <= (symbol_wrap & period_wrap) ? 8'd0 : phase + {7'd0, symbol_wrap};
      next_chip <= window_start_next ? 12'd1 : next_chip + {11'd0, in_window};
      in_window <= window_start_next | (in_window & ~window_end);
    end
  end

  // STAGES 1 TO 5

  logic       symbol_start_stage0;
  logic       window_stage0;
  logic       last_stage0;
  logic [5:1] symbol_start_pipe;
  logic [5:1] window_pipe;
  logic [5:1] last_pipe;

  assign symbol_start_stage0 = main_run & (position == 16'd0);
  assign window_stage0       = main_run & in_window;
  assign last_stage0         = main_run & window_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_start_pipe <= '0;
      window_pipe       <= '0;
      last_pipe         <= '0;
    end else begin
      symbol_start_pipe <= {symbol_start_pipe[4:1], symbol_start_stage0};
      window_pipe       <= {window_pipe[4:1], window_stage0};
      last_pipe         <= {last_pipe[4:1], last_stage0};
    end
  end

  // A new pilot word is read at the first chip of a window and whenever
  // chip n + 1 starts a word.
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_read  <= 1'b0;
      chip_first <= 1'b0;
      chip_shift <= 1'b0;
    end else begin
      chip_read  <= window_stage0 & ((next_chip == 12'd1) | (next_chip[3:0] == 4'd0));
      chip_first <= window_stage0 & (next_chip == 12'd1);
      chip_shift <= window_stage0;
    end
  end

  always_ff @(posedge clk) begin
    chip_address <= next_chip[11:4];
    chip_lane    <= next_chip[3:0];
  end

  // PARTITION COPIES

  // One instance a partition, so that synthesis keeps the four registers
  // apart and each is placed next to its partition.
  for (genvar p = 0; p < 4; p++) begin : g_copy
    ulc_timebase_copy u_copy (
      .clk             (clk),
      .reset           (reset),
      .symbol_start    (symbol_start_pipe[5]),
      .weight_load     (weight_load_stage5),
      .weight_index    (weight_index_stage5),
      .pilot_window    (window_pipe[5]),
      .pilot_last      (last_pipe[5]),
      .chips           (chips),
      .tb_symbol_start (tb_symbol_start[p]),
      .tb_weight_load  (tb_weight_load[p]),
      .tb_weight_index (tb_weight_index[p]),
      .tb_pilot_window (tb_pilot_window[p]),
      .tb_pilot_last   (tb_pilot_last[p]),
      .tb_chips        (tb_chips[p])
    );
  end

endmodule
