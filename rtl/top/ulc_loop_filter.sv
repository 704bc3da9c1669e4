// Proportional and integral delay filter shared by the eight subarrays, one a cycle.
module ulc_loop_filter (
  input  logic        clk,
  input  logic        reset,            // synchronous, active high
  input  logic        err_valid,
  input  logic [95:0] err,
  input  logic        gains_write,
  input  logic [7:0]  gain_kp,
  input  logic [7:0]  gain_ki,
  input  logic        preset_valid,
  input  logic [2:0]  preset_subarray,
  input  logic [18:0] preset_delay,
  input  logic        scan_en,
  output logic        emit_valid,
  output logic [2:0]  emit_subarray,
  output logic [18:0] emit_delay
);

  localparam logic [18:0] DELAY_MIN = 19'd8192;     // 8.0 samples
  localparam logic [18:0] DELAY_MAX = 19'd380928;   // 372.0 samples
  localparam logic signed [19:0] SUM_MIN = 20'sd8192;
  localparam logic signed [19:0] SUM_MAX = 20'sd380928;

  logic [18:0]        delay    [8];
  logic signed [23:0] integral [8];
  logic               at_max   [8];
  logic               at_min   [8];
  logic [7:0]         pending;
  logic [7:0]         discard;

  // GAINS

  logic       gains_clk;
  logic [7:0] kp;
  logic [7:0] ki;

  ulc_clock_gate u_gains_gate (
    .clk         (clk),
    .enable      (gains_write),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (gains_clk)
  );

  always_ff @(posedge gains_clk) begin
    if (reset) begin
      kp <= '0;
      ki <= '0;
    end else begin
      kp <= gain_kp;
      ki <= gain_ki;
    end
  end

  // ERROR QUEUE
  // Subarray 0 enters stage 1 straight from the port in the err_valid cycle, the
  // other seven from here.

  logic [83:0] queue_error;
  logic [6:0]  queue_skip;
  logic [6:0]  queue_valid;
  logic [2:0]  queue_subarray;
  logic        accept;

  // A window that arrives while the previous one is still entering is ignored, because its
  // reads would pass the pending writes of the same subarrays.
  assign accept = err_valid && !queue_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else if (accept) begin
      queue_valid <= '1;
    end else begin
      queue_valid <= queue_valid >> 1;
    end
  end

  // Errors and discard flags of the window
  always_ff @(posedge clk) begin
    if (accept) begin
      queue_error    <= err[95:12];
      queue_skip     <= discard[7:1];
      queue_subarray <= 3'd1;
    end else begin
      queue_error    <= queue_error >> 12;
      queue_skip     <= queue_skip >> 1;
      queue_subarray <= queue_subarray + 3'd1;
    end
  end

  // STAGE 1: PRODUCTS

  logic               take_valid;
  logic [2:0]         take_subarray;
  logic signed [11:0] take_error;
  logic               take_skip;
  logic               take_hold;
  logic signed [19:0] proportional_product;
  logic signed [19:0] integral_product;

  assign take_valid    = err_valid | queue_valid[0];
  assign take_subarray = queue_valid[0] ? queue_subarray : 3'd0;
  assign take_error    = queue_valid[0] ? queue_error[11:0] : err[11:0];
  assign take_skip     = queue_valid[0] ? queue_skip[0] : discard[0];

  // Anti-windup hold
  assign take_hold = (at_max[take_subarray] && take_error > 0) || (at_min[take_subarray] && take_error < 0);

  assign proportional_product = take_error * $signed({1'b0, kp});
  assign integral_product     = take_error * $signed({1'b0, ki});

  logic               stage1_valid;
  logic [2:0]         stage1_subarray;
  logic               stage1_skip;
  logic               stage1_hold;
  logic signed [13:0] stage1_proportional;
  logic signed [19:0] stage1_product;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_subarray     <= take_subarray;
    stage1_skip         <= take_skip;
    stage1_hold         <= take_hold;
    stage1_proportional <= 14'(proportional_product >>> 6);
    stage1_product      <= take_hold ? '0 : integral_product;
  end

  // PRESET SEND
  // A pending preset reads its delay in stage 2 and passes stage 3 with a zero step.

  logic       stage2_valid;
  logic       stage3_valid;
  logic       busy;
  logic       send;
  logic [2:0] send_subarray;

  assign busy = stage1_valid | stage2_valid | stage3_valid;
  assign send = (pending != '0) && !busy;

  always_comb begin
    send_subarray = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (pending[s]) begin
        send_subarray = 3'(s);
      end
    end
  end

  // STAGE 2: INTEGRAL AND DELAY STEP
  // The step does not wait for the saturated integral. Without overflow the sum's quotient
  // by 256 is the sum of the operands' quotients plus the carry out of their low bytes.

  logic [2:0]         read_subarray;
  logic signed [23:0] integral_old;
  logic signed [24:0] integral_sum;
  logic               integral_overflow;
  logic signed [23:0] integral_next;
  logic               low_byte_carry;
  logic signed [16:0] delta_unlimited;
  logic signed [16:0] delta_limited;
  logic signed [16:0] delta;

  assign read_subarray = stage1_valid ? stage1_subarray : send_subarray;
  assign integral_old  = integral[stage1_subarray];

  assign integral_sum      = 25'(integral_old) + 25'(stage1_product);
  assign integral_overflow = integral_sum[24] != integral_sum[23];
  assign integral_next     = integral_overflow ? {integral_sum[24], {23{!integral_sum[24]}}} : integral_sum[23:0];

  assign low_byte_carry  = 1'(({1'b0, integral_old[7:0]} + {1'b0, stage1_product[7:0]}) >> 8);
  assign delta_unlimited = 17'(stage1_proportional) + 17'(integral_old >>> 8) + 17'(stage1_product >>> 8) + 17'(low_byte_carry);
  assign delta_limited   = 17'(stage1_proportional) + (integral_sum[24] ? -17'sd32768 : 17'sd32767);
  assign delta           = integral_overflow ? delta_limited : delta_unlimited;

  logic               stage2_send;
  logic [2:0]         stage2_subarray;
  logic               stage2_skip;
  logic               stage2_hold;
  logic [18:0]        stage2_delay;
  logic signed [23:0] stage2_integral;
  logic signed [16:0] stage2_delta;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_send  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_send  <= send;
    end
  end

  always_ff @(posedge clk) begin
    stage2_subarray <= read_subarray;
    stage2_skip     <= stage1_skip;
    stage2_hold     <= stage1_hold;
    stage2_delay    <= delay[read_subarray];
    stage2_integral <= integral_next;
    stage2_delta    <= delta;
  end

  // STAGE 3: DELAY UPDATE
  // Each limit test is the sign of a sum of its own, so it settles with the new delay
  // rather than after it.

  logic signed [16:0] step;
  logic signed [19:0] delay_wide;
  logic [18:0]        delay_sum;
  logic               sum_at_max;
  logic               sum_at_min;
  logic [18:0]        delay_next;
  logic               loop_write;

  assign step       = stage2_valid ? stage2_delta : '0;
  assign delay_wide = $signed({1'b0, stage2_delay});

  assign delay_sum  = 19'(delay_wide + 20'(step));
  assign sum_at_max = !1'((delay_wide + 20'(step) - SUM_MAX) >> 19);
  assign sum_at_min = 1'((delay_wide + 20'(step) - (SUM_MIN + 20'sd1)) >> 19);

  always_comb begin
    if (sum_at_max) begin
      delay_next = DELAY_MAX;
    end else if (sum_at_min) begin
      delay_next = DELAY_MIN;
    end else begin
      delay_next = delay_sum;
    end
  end

  // Cancelled by a pending preset
  assign loop_write = stage2_valid && !stage2_skip && !pending[stage2_subarray];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      emit_valid   <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      emit_valid   <= loop_write | stage2_send;
    end
  end

  always_ff @(posedge clk) begin
    emit_subarray <= stage2_subarray;
    emit_delay    <= delay_next;
  end

  // PRESET ARRIVAL

  logic [7:0]  preset_hit;
  logic [18:0] preset_limited;
  logic        preset_at_max;
  logic        preset_at_min;

  assign preset_hit    = {8{preset_valid}} & (8'd1 << preset_subarray);
  assign preset_at_max = preset_delay >= DELAY_MAX;
  assign preset_at_min = preset_delay <= DELAY_MIN;

  always_comb begin
    if (preset_at_max) begin
      preset_limited = DELAY_MAX;
    end else if (preset_at_min) begin
      preset_limited = DELAY_MIN;
    end else begin
      preset_limited = preset_delay;
    end
  end

  // A preset that meets the send of its own subarray stays pending, so its newer delay
  // is sent as well.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      discard <= '0;
    end else begin
      pending <= (pending & ~({7'd0, send} << send_subarray)) | preset_hit;
      discard <= (accept ? '0 : discard) | preset_hit;
    end
  end

  // STATE BANKS
  // A preset writes its delay and clears the integral on arrival, and wins over a loop
  // write in the same cycle. Only its send to the partition waits for the filter.

  for (genvar s = 0; s < 8; s++) begin : g_state
    logic               delay_load;
    logic               integral_load;
    logic               delay_clk;
    logic               integral_clk;
    logic [18:0]        delay_held;
    logic               at_max_held;
    logic               at_min_held;
    logic signed [23:0] integral_held;

    assign delay_load    = preset_hit[s] || (loop_write && stage2_subarray == 3'(s));
    assign integral_load = preset_hit[s] || (loop_write && !stage2_hold && stage2_subarray == 3'(s));

    ulc_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (delay_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    ulc_clock_gate u_integral_gate (
      .clk         (clk),
      .enable      (integral_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (integral_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (reset) begin
        delay_held  <= DELAY_MIN;
        at_max_held <= 1'b0;
        at_min_held <= 1'b1;
      end else if (preset_hit[s]) begin
        delay_held  <= preset_limited;
        at_max_held <= preset_at_max;
        at_min_held <= preset_at_min;
      end else begin
        delay_held  <= delay_next;
        at_max_held <= sum_at_max;
        at_min_held <= sum_at_min;
      end
    end

    always_ff @(posedge integral_clk) begin
      if (reset || preset_hit[s]) begin
        integral_held <= '0;
      end else begin
        integral_held <= stage2_integral;
      end
    end

    assign delay[s]    = delay_held;
    assign at_max[s]   = at_max_held;
    assign at_min[s]   = at_min_held;
    assign integral[s] = integral_held;
  end

endmodule
