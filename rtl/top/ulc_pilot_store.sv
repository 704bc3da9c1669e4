// Pilot store: two chip banks, the active bank's chip stream and the bank swap.
module ulc_pilot_store (
  input  logic        clk,
  input  logic        reset,             // synchronous, active high
  input  logic        scan_en,

  input  logic        swap_request,
  input  logic        pilot_write,
  input  logic [7:0]  pilot_address,
  input  logic [31:0] pilot_data,

  input  logic        chip_read,         // timebase requests, stage 1
  input  logic [7:0]  chip_address,
  input  logic [3:0]  chip_lane,
  input  logic        chip_first,
  input  logic        chip_shift,
  output logic [5:0]  chips              // {c[n+1], c[n], c[n-1]}, stage 5
);

  // A swap command at the pins in cycle c arrives here in c + 2 and is armed
  // from c + 47 on. The first request of a window comes 17 cycles before F,
  // the cycle in which the window's first sample is in the interpolator
  // output registers, so the first window with F >= c + 64 takes the swap.
  // Pilot writes stay dropped for 18 more cycles, which covers every packet
  // that ends before F.
  localparam logic [5:0] ARM_CYCLES   = 6'd44;
  localparam logic [5:0] DRAIN_CYCLES = 6'd17;

  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_WAIT,
    SWAP_DRAIN
  } swap_state_t;

  // SWAP

  swap_state_t swap_state;
  logic [5:0]  swap_count;
  logic        active_bank;
  logic        switch_bank;
  logic        write_accept;

  assign switch_bank  = (swap_state == SWAP_WAIT) & (swap_count == 6'd0) & chip_first;
  assign write_accept = pilot_write & (swap_state == SWAP_IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_state  <= SWAP_IDLE;
      swap_count  <= 6'd0;
      active_bank <= 1'b0;
    end else begin
      case (swap_state)
        SWAP_IDLE: begin
          if (swap_request) begin
            swap_state <= SWAP_WAIT;
            swap_count <= ARM_CYCLES;
          end
        end
        SWAP_WAIT: begin
          if (swap_count != 6'd0) begin
            swap_count <= swap_count - 6'd1;
          end else if (chip_first) begin
            swap_state <= SWAP_DRAIN;
            swap_count <= DRAIN_CYCLES;
          end
        end
        default: begin
          if (swap_count != 6'd0) begin
            swap_count <= swap_count - 6'd1;
          end else begin
            swap_state <= SWAP_IDLE;
          end
        end
      endcase

      if (switch_bank) begin
        active_bank <= ~active_bank;
      end
    end
  end

  // BANK INPUTS, STAGE 2

  // Reads go to the active bank and writes to the other one, and no write is
  // accepted while a swap is pending, so a bank never sees both at once.
  logic        read_bank;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [31:0] write_data;
  logic        write_clk;
  logic [31:0] read_data [2];

  assign read_bank = active_bank ^ switch_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 2'b00;
      bank_write  <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_enable[b] <= (chip_read & (read_bank == 1'(b))) | (write_accept & (active_bank != 1'(b)));
        bank_write[b]  <= write_accept & (active_bank != 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_address[b] <= (read_bank == 1'(b)) ? chip_address : pilot_address;
    end
  end

  ulc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_accept),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= pilot_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ulc_sram_256x32 u_bank (
      .clk          (clk),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (read_data[b])
    );
  end

  // Chip 4095 of each bank is kept aside, because the first sample of a
  // window needs it together with word 0 and the bank gives one word a cycle.
  logic [1:0] last_chip [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b] & (bank_address[b] == 8'hFF)) begin
        last_chip[b] <= write_data[31:30];
      end
    end
  end

  // REQUEST PIPELINE

  logic       shift_stage2;
  logic       first_stage2;
  logic [3:0] lane_stage2;
  logic       read_stage2;
  logic       bank_stage2;
  logic       shift_stage3;
  logic       first_stage3;
  logic [3:0] lane_stage3;
  logic       read_stage3;
  logic       bank_stage3;
  logic       shift_stage4;
  logic       first_stage4;
  logic [3:0] lane_stage4;
  logic       bank_stage4;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_stage2 <= 1'b0;
      first_stage2 <= 1'b0;
      read_stage2  <= 1'b0;
      shift_stage3 <= 1'b0;
      first_stage3 <= 1'b0;
      read_stage3  <= 1'b0;
      shift_stage4 <= 1'b0;
      first_stage4 <= 1'b0;
    end else begin
      shift_stage2 <= chip_shift;
      first_stage2 <= chip_first;
      read_stage2  <= chip_read;
      shift_stage3 <= shift_stage2;
      first_stage3 <= first_stage2;
      read_stage3  <= read_stage2;
      shift_stage4 <= shift_stage3;
      first_stage4 <= first_stage3;
    end
  end

  always_ff @(posedge clk) begin
    lane_stage2 <= chip_lane;
    bank_stage2 <= read_bank;
    lane_stage3 <= lane_stage2;
    bank_stage3 <= bank_stage2;
    lane_stage4 <= lane_stage3;
    bank_stage4 <= bank_stage3;
  end

  // CHIP WORD AND WINDOW

  // The bank output is unknown after a cycle without a read, so the word is
  // captured in the cycle right after its read.
  logic        word_clk;
  logic [31:0] chip_word;

  ulc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_stage3),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    chip_word <= bank_stage3 ? read_data[1] : read_data[0];
  end

  logic [1:0] new_chip;

  assign new_chip = chip_word[2*lane_stage4 +: 2];

  always_ff @(posedge clk) begin
    if (shift_stage4) begin
      if (first_stage4) begin
        chips <= {new_chip, chip_word[1:0], last_chip[bank_stage4]};
      end else begin
        chips <= {new_chip, chips[5:2]};
      end
    end
  end

endmodule
