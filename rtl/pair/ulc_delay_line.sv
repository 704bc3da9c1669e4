// Delay line of one stream with its three-word window and tap register.
module ulc_delay_line #(
  parameter int FARROW_ORDER = 3
) (
  input  logic                       clk,
  input  logic                       reset,         // synchronous, active high
  input  logic [7:0]                 sample_i,
  input  logic [7:0]                 sample_q,
  input  logic                       sample_valid,
  input  logic                       sample_ovr,
  input  logic                       update_valid,
  input  logic [18:0]                update_delay,
  output logic [FARROW_ORDER:0][7:0] tap_i,         // tap 0 is the newest
  output logic [FARROW_ORDER:0][7:0] tap_q,
  output logic                       tap_valid,
  output logic                       tap_ovr,
  output logic [9:0]                 tap_mu
);

  localparam int TAPS = FARROW_ORDER + 1;
  localparam int NEWEST_TAP = (FARROW_ORDER == 4) ? -2 : -1;
  localparam int INTERPOLATOR_LATENCY = 16;
  localparam int INPUT_LATENCY = 2;
  localparam int FARROW_DEPTH = 2 * FARROW_ORDER + 3;   // tap register to interpolator output register

  // The newest tap of the tap register in cycle w arrived at the sample
  // inputs in cycle w - (D_int + LAG_OFFSET).
  localparam int LAG_OFFSET = INTERPOLATOR_LATENCY - INPUT_LATENCY - FARROW_DEPTH + NEWEST_TAP;
  localparam int FILL_OFFSET = LAG_OFFSET + FARROW_ORDER - 1;
  localparam int REFILL_OFFSET = LAG_OFFSET + 1;

  // Reset pointer for D = 8.0, with 3 * read_word + base_lane = 1 - LAG_OFFSET
  // modulo 384. base_lane starts within 5 to 7, so that the window does not
  // shift in the first cycle after reset, when an update may already step it.
  localparam int RESET_SUM = 384 + 1 - LAG_OFFSET;
  localparam int RESET_BASE = 5 + (RESET_SUM - 5) % 3;
  localparam logic [6:0] RESET_READ_WORD = 7'((RESET_SUM - RESET_BASE) / 3);
  localparam logic [3:0] RESET_BASE_LANE = 4'(RESET_BASE);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_FIRST = 2'd1;
  localparam logic [1:0] PHASE_SECOND = 2'd2;
  localparam logic [1:0] PHASE_THIRD = 2'd3;

  logic [17:0]       sample_lane;
  logic [17:0]       lane_0;
  logic [17:0]       lane_1;
  logic [6:0]        write_word;
  logic [1:0]        write_lane;
  logic              write_enable;
  logic [63:0]       write_data;
  logic [8:0]        fill_count;
  logic [18:0]       delay;
  logic [9:0]        step;
  logic              small_step;
  logic [1:0]        advance;
  logic [9:0]        refill_lag;
  logic [6:0]        lag_words;
  logic [1:0]        lag_lanes;
  logic [6:0]        refill_lag_words;
  logic [1:0]        refill_lag_lanes;
  logic              refill_borrow;
  logic [6:0]        refill_word;
  logic [1:0]        refill_lane;
  logic [1:0]        phase;
  logic [6:0]        read_word;
  logic [6:0]        read_address;
  logic [63:0]       read_data;
  logic [3:0]        base_lane;
  logic [3:0]        newest_lane;
  logic              shift;
  logic [53:0]       window_0;
  logic [53:0]       window_1;
  logic [53:0]       window_2;
  logic [215:0]      view;              // lane j in bits 18j+17:18j
  logic [18*TAPS-1:0] window_lanes;     // oldest tap in the lowest lane
  logic              window_valid;
  logic              window_ovr;
  logic              filled;

  // WRITE PACKER

  assign sample_lane = {sample_valid, sample_ovr, sample_i, sample_q};

  always_ff @(posedge clk) begin
    if (write_lane == 2'd0)
      lane_0 <= sample_lane;
    if (write_lane == 2'd1)
      lane_1 <= sample_lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_word <= '0;
      write_lane <= '0;
    end else if (write_lane == 2'd2) begin
      write_word <= write_word + 7'd1;
      write_lane <= 2'd0;
    end else begin
      write_lane <= write_lane + 2'd1;
    end
  end

  assign write_enable = (write_lane == 2'd2) && !reset;
  assign write_data = {10'd0, sample_lane, lane_1, lane_0};

  // STORE

  ulc_sram_delay u_store (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_word),
    .write_data    (write_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // FILL COUNT

  // Samples since reset
  always_ff @(posedge clk) begin
    if (reset)
      fill_count <= '0;
    else if (fill_count != '1)
      fill_count <= fill_count + 9'd1;
  end

  assign filled = {1'b0, fill_count} >= {1'b0, delay[18:10]} + 10'(FILL_OFFSET);

  // DELAY UPDATE

  assign step = {1'b0, update_delay[18:10]} - {1'b0, delay[18:10]};
  assign small_step = (step == 10'd0) || (step == 10'd1) || (step == '1);

  always_ff @(posedge clk) begin
    if (reset) begin
      delay <= 19'd8192;
      advance <= 2'd1;
    end else begin
      if (update_valid)
        delay <= update_delay;
      if (update_valid && small_step)
        advance <= 2'(10'd1 - step);
      else
        advance <= 2'd1;
    end
  end

  // Refill target behind the write position
  assign refill_lag = {1'b0, update_delay[18:10]} + 10'(REFILL_OFFSET);
  assign lag_words = 7'(refill_lag / 10'd3);
  assign lag_lanes = 2'(refill_lag % 10'd3);

  always_ff @(posedge clk) begin
    if (update_valid) begin
      refill_lag_words <= lag_words;
      refill_lag_lanes <= lag_lanes;
    end
  end

  assign refill_borrow = write_lane < refill_lag_lanes;
  assign refill_word = write_word - refill_lag_words - 7'(refill_borrow);
  assign refill_lane = refill_borrow ? write_lane + 2'd3 - refill_lag_lanes : write_lane - refill_lag_lanes;

  // READ POINTER

  // Lanes 0 to 8 of the view are window_0 to window_2, and lanes 9 to 11 the
  // word read in the cycle before, which is always the next word. The window
  // shifts when the newest tap reaches lane 9.
  assign newest_lane = base_lane + 4'(advance);
  assign shift = (phase == PHASE_IDLE) ? (newest_lane >= 4'd9) : (phase == PHASE_SECOND) || (phase == PHASE_THIRD);
  assign read_address = (phase == PHASE_FIRST) ? refill_word : read_word;

  // A large step reads three words in a row from the new position and blanks
  // the three windows formed meanwhile. The fourth finds its newest tap in
  // lane 8 to 10 of a full view.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      read_word <= RESET_READ_WORD;
      base_lane <= RESET_BASE_LANE;
    end else begin
      if (update_valid && !small_step)
        phase <= PHASE_FIRST;
      else if (phase != PHASE_IDLE)
        phase <= phase + 2'd1;

      case (phase)
        PHASE_IDLE: begin
          if (shift) begin
            read_word <= read_word + 7'd1;
            base_lane <= newest_lane - 4'd3;
          end else begin
            base_lane <= newest_lane;
          end
        end
        PHASE_FIRST: begin
          read_word <= refill_word + 7'd1;
          base_lane <= 4'd7 + 4'(refill_lane);
        end
        PHASE_SECOND: begin
          read_word <= read_word + 7'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // WINDOW

  always_ff @(posedge clk) begin
    if (shift) begin
      window_0 <= window_1;
      window_1 <= window_2;
      window_2 <= read_data[53:0];
    end
  end

  assign view = {read_data[53:0], window_2, window_1, window_0};

  // Newest lane within 6 to 10
  always_comb begin
    window_lanes = view[18 * (10 - FARROW_ORDER) +: 18 * TAPS];
    for (int position = 6; position < 10; position++) begin
      if (newest_lane == 4'(position))
        window_lanes = view[18 * (position - FARROW_ORDER) +: 18 * TAPS];
    end
  end

  always_comb begin
    window_valid = filled && (phase == PHASE_IDLE);
    window_ovr = 1'b0;
    for (int tap = 0; tap < TAPS; tap++) begin
      window_valid = window_valid && window_lanes[18 * tap + 17];
      window_ovr = window_ovr || window_lanes[18 * tap + 16];
    end
  end

  // TAP REGISTER

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_i[tap] <= window_lanes[18 * (TAPS - 1 - tap) + 8 +: 8];
      tap_q[tap] <= window_lanes[18 * (TAPS - 1 - tap) +: 8];
    end
    tap_ovr <= window_ovr;
    tap_mu <= delay[9:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      tap_valid <= 1'b0;
    else
      tap_valid <= window_valid;
  end

endmodule
