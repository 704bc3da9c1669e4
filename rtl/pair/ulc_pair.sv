// Partition that aligns two subarray streams, weights them into two layers and tracks their delays.
module ulc_pair #(
  parameter int FARROW_ORDER = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [15:0] str_i,
  input  logic [15:0] str_q,
  input  logic [1:0]  str_valid,
  input  logic [1:0]  str_ovr,

  input  logic        tb_symbol_start,
  input  logic        tb_weight_load,
  input  logic [7:0]  tb_weight_index,
  input  logic        tb_pilot_window,
  input  logic        tb_pilot_last,
  input  logic [5:0]  tb_chips,

  input  logic        upd_valid,
  input  logic        upd_stream,
  input  logic [18:0] upd_delay,
  input  logic [11:0] upd_phasor_re,
  input  logic [11:0] upd_phasor_im,

  input  logic        pcfg_valid,
  input  logic [1:0]  pcfg_word,
  input  logic [7:0]  pcfg_entry,
  input  logic [31:0] pcfg_data,

  output logic        err_valid,
  output logic [11:0] err_a,
  output logic [11:0] err_b,
  output logic [15:0] psum0_i,
  output logic [15:0] psum0_q,
  output logic [15:0] psum1_i,
  output logic [15:0] psum1_q
);

  // The timebase signals qualify the sample that reaches the interpolator
  // output registers 11 cycles after the input register. The weight
  // selection moves to the next symbol one cycle ahead of the multipliers,
  // and the weight table reads a symbol's entry four cycles before that.
  localparam int INTERPOLATOR_DEPTH = 2 * FARROW_ORDER + 3;
  localparam int TIMEBASE_STAGES    = 12;
  localparam int SYMBOL_STAGE       = TIMEBASE_STAGES - 5;

  logic        reset;
  logic        reset_entry;      // reset one cycle later, for weight word 0
  logic        pcfg_follows;
  logic        pcfg_take;

  logic [15:0] str_i_reg;
  logic [15:0] str_q_reg;
  logic [1:0]  str_valid_reg;
  logic [1:0]  str_ovr_reg;
  logic        weight_load_reg;
  logic [7:0]  weight_index_reg;
  logic        upd_valid_reg;
  logic        upd_stream_reg;
  logic [18:0] upd_delay_reg;
  logic [11:0] upd_phasor_re_reg;
  logic [11:0] upd_phasor_im_reg;
  logic        pcfg_valid_reg;
  logic [1:0]  pcfg_word_reg;
  logic [7:0]  pcfg_entry_reg;
  logic [31:0] pcfg_data_reg;

  // stage 1 of each pipe is the input register
  logic [SYMBOL_STAGE:1]         symbol_start_pipe;
  logic [TIMEBASE_STAGES:1]      pilot_window_pipe;
  logic [TIMEBASE_STAGES:1]      pilot_last_pipe;
  logic [TIMEBASE_STAGES:1][5:0] chips_pipe;

  logic        update_a;
  logic        update_b;

  logic        entry_valid;
  logic [95:0] entry;

  logic        pilot_window;
  logic        pilot_last;
  logic        window_open;
  logic        first_chip;
  logic        sums_complete;
  logic        magnitudes_ready;
  logic        difference_ready;
  logic        threshold_clk;
  logic [15:0] threshold;

  // RESET REGISTERS
  always_ff @(posedge clk) begin
    reset       <= !rst_n;
    reset_entry <= reset;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      str_valid_reg        <= '0;
      weight_load_reg      <= 1'b0;
      upd_valid_reg        <= 1'b0;
    end else begin
      str_valid_reg        <= str_valid;
      weight_load_reg      <= tb_weight_load;
      upd_valid_reg        <= upd_valid;
    end
  end

  // A weight entry that was sent before the top entered reset reaches the
  // partition in its first reset cycles. Its word 0 is still taken in the
  // first of them, and words 1 and 2 whenever they follow the word before.
  assign pcfg_follows = pcfg_valid_reg & (((pcfg_word == 2'd1) & (pcfg_word_reg == 2'd0))
                                        | ((pcfg_word == 2'd2) & (pcfg_word_reg == 2'd1)));
  assign pcfg_take    = !reset | (!reset_entry & (pcfg_word == 2'd0)) | pcfg_follows;

  always_ff @(posedge clk) begin
    pcfg_valid_reg <= pcfg_valid & pcfg_take;
  end

  always_ff @(posedge clk) begin
    str_i_reg         <= str_i;
    str_q_reg         <= str_q;
    str_ovr_reg       <= str_ovr;
    weight_index_reg  <= tb_weight_index;
    upd_stream_reg    <= upd_stream;
    upd_delay_reg     <= upd_delay;
    upd_phasor_re_reg <= upd_phasor_re;
    upd_phasor_im_reg <= upd_phasor_im;
    pcfg_word_reg     <= pcfg_word;
    pcfg_entry_reg    <= pcfg_entry;
    pcfg_data_reg     <= pcfg_data;
  end

  // TIMEBASE ALIGNMENT
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_start_pipe <= '0;
      pilot_window_pipe <= '0;
      pilot_last_pipe   <= '0;
    end else begin
      symbol_start_pipe <= {symbol_start_pipe[SYMBOL_STAGE-1:1], tb_symbol_start};
      pilot_window_pipe <= {pilot_window_pipe[TIMEBASE_STAGES-1:1], tb_pilot_window};
      pilot_last_pipe   <= {pilot_last_pipe[TIMEBASE_STAGES-1:1], tb_pilot_last};
    end
  end

  always_ff @(posedge clk) begin
    chips_pipe <= {chips_pipe[TIMEBASE_STAGES-1:1], tb_chips};
  end

  // STREAM FRONT ENDS
  assign update_a = upd_valid_reg & !upd_stream_reg;
  assign update_b = upd_valid_reg & upd_stream_reg;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [11:0] layer_y_i;
    logic [12:0] layer_y_sum;
    logic [12:0] layer_y_difference;
    logic        layer_y_valid;
    logic [11:0] corr_y_i;
    logic [11:0] corr_y_q;
    logic        corr_y_valid;
    logic        corr_y_ovr;
    logic [11:0] weight0_i;
    logic [11:0] weight0_q;
    logic [12:0] weight0_sum;
    logic [11:0] weight1_i;
    logic [11:0] weight1_q;
    logic [12:0] weight1_sum;
    logic [24:0] product0_re;
    logic [24:0] product0_im;
    logic [24:0] product1_re;
    logic [24:0] product1_im;
    logic [25:0] early_re;
    logic [25:0] early_im;
    logic [25:0] prompt_re;
    logic [25:0] prompt_im;
    logic [25:0] late_re;
    logic [25:0] late_im;
    logic [11:0] error;

    ulc_stream_front #(
      .FARROW_ORDER (FARROW_ORDER)
    ) u_front (
      .clk           (clk),
      .reset         (reset),
      .sample_i      (str_i_reg[8*s +: 8]),
      .sample_q      (str_q_reg[8*s +: 8]),
      .sample_valid  (str_valid_reg[s]),
      .sample_ovr    (str_ovr_reg[s]),
      .update_valid       (s == 0 ? update_a : update_b),
      .update_delay  (upd_delay_reg),
      .layer_y_i     (layer_y_i),
      .layer_y_sum        (layer_y_sum),
      .layer_y_difference (layer_y_difference),
      .layer_y_valid (layer_y_valid),
      .corr_y_i      (corr_y_i),
      .corr_y_q      (corr_y_q),
      .corr_y_valid  (corr_y_valid),
      .corr_y_ovr    (corr_y_ovr)
    );

    ulc_stream_weights #(
      .DELAY_TAG_STAGES (INTERPOLATOR_DEPTH)
    ) u_weights (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .entry_valid        (entry_valid),
      .entry              (entry[48*s +: 48]),
      .update_valid       (s == 0 ? update_a : update_b),
      .update_phasor_re   (upd_phasor_re_reg),
      .update_phasor_im   (upd_phasor_im_reg),
      .weight0_i          (weight0_i),
      .weight0_q          (weight0_q),
      .weight0_sum        (weight0_sum),
      .weight1_i          (weight1_i),
      .weight1_q          (weight1_q),
      .weight1_sum        (weight1_sum)
    );

    ulc_layer_multiplier u_layer0 (
      .clk          (clk),
      .sample_i          (layer_y_i),
      .sample_sum        (layer_y_sum),
      .sample_difference (layer_y_difference),
      .sample_valid      (layer_y_valid),
      .weight_i          (weight0_i),
      .weight_q          (weight0_q),
      .weight_sum        (weight0_sum),
      .product_re   (product0_re),
      .product_im   (product0_im)
    );

    ulc_layer_multiplier u_layer1 (
      .clk          (clk),
      .sample_i          (layer_y_i),
      .sample_sum        (layer_y_sum),
      .sample_difference (layer_y_difference),
      .sample_valid      (layer_y_valid),
      .weight_i          (weight1_i),
      .weight_q          (weight1_q),
      .weight_sum        (weight1_sum),
      .product_re   (product1_re),
      .product_im   (product1_im)
    );

    ulc_correlator u_correlator (
      .clk              (clk),
      .scan_en          (scan_en),
      .sample_i         (corr_y_i),
      .sample_q         (corr_y_q),
      .sample_valid     (corr_y_valid),
      .sample_overrange (corr_y_ovr),
      .window           (pilot_window),
      .first_chip       (first_chip),
      .chips            (chips_pipe[TIMEBASE_STAGES]),
      .early_re         (early_re),
      .early_im         (early_im),
      .prompt_re        (prompt_re),
      .prompt_im        (prompt_im),
      .late_re          (late_re),
      .late_im          (late_im)
    );

    ulc_discriminator u_discriminator (
      .clk             (clk),
      .scan_en         (scan_en),
      .load_magnitude  (sums_complete),
      .load_difference (magnitudes_ready),
      .load_error      (difference_ready),
      .early_re        (early_re),
      .early_im        (early_im),
      .prompt_re       (prompt_re),
      .prompt_im       (prompt_im),
      .late_re         (late_re),
      .late_im         (late_im),
      .threshold       (threshold),
      .error           (error)
    );
  end

  // WEIGHT TABLE
  ulc_weight_table u_weight_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .prefetch       (weight_load_reg),
    .prefetch_index (weight_index_reg),
    .load           (symbol_start_pipe[SYMBOL_STAGE]),
    .config_valid   (pcfg_valid_reg),
    .config_word    (pcfg_word_reg),
    .config_entry   (pcfg_entry_reg),
    .config_data    (pcfg_data_reg),
    .entry_valid    (entry_valid),
    .entry          (entry)
  );

  // PAIR SUMS
  ulc_pair_sum u_sum0 (
    .clk          (clk),
    .product_a_re (g_stream[0].product0_re),
    .product_a_im (g_stream[0].product0_im),
    .product_b_re (g_stream[1].product0_re),
    .product_b_im (g_stream[1].product0_im),
    .sum_i        (psum0_i),
    .sum_q        (psum0_q)
  );

  ulc_pair_sum u_sum1 (
    .clk          (clk),
    .product_a_re (g_stream[0].product1_re),
    .product_a_im (g_stream[0].product1_im),
    .product_b_re (g_stream[1].product1_re),
    .product_b_im (g_stream[1].product1_im),
    .sum_i        (psum1_i),
    .sum_q        (psum1_q)
  );

  // PILOT WINDOW CONTROL
  // A window sample is the first chip unless the sample before it was a
  // window sample other than the last, so back-to-back windows restart.
  assign pilot_window = pilot_window_pipe[TIMEBASE_STAGES];
  assign pilot_last   = pilot_last_pipe[TIMEBASE_STAGES] & pilot_window;
  assign first_chip   = pilot_window & !window_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_open      <= 1'b0;
      sums_complete    <= 1'b0;
      magnitudes_ready <= 1'b0;
      difference_ready <= 1'b0;
      err_valid        <= 1'b0;
    end else begin
      window_open      <= pilot_window & !pilot_last;
      sums_complete    <= pilot_last;
      magnitudes_ready <= sums_complete;
      difference_ready <= magnitudes_ready;
      err_valid        <= difference_ready;
    end
  end

  // THRESHOLD REGISTER
  ulc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (pcfg_valid_reg & (pcfg_word_reg == 2'd3)),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      threshold <= '0;
    end else begin
      threshold <= pcfg_data_reg[15:0];
    end
  end

  // OUTPUTS
  assign err_a = g_stream[0].error;
  assign err_b = g_stream[1].error;

  // The scan chains are stitched into the netlist after synthesis, which
  // connects scan_in and drives scan_out.
  assign scan_out = '0;

endmodule
