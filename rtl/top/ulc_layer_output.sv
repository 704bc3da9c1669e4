// Layer output stage: four-entry FIFO ahead of the output register, with a sticky overflow.
module ulc_layer_output (
  input  logic        clk,
  input  logic        reset,             // synchronous, active high
  input  logic        sample_valid,      // adder tree output
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        clear_overflow,
  input  logic        ready,             // layer ready pin, not registered
  output logic        valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        overflow
);

  // Ready arrives late in the cycle. Every register's next value is prepared
  // for ready high and for ready low from registers and the tree output, and
  // ready only selects between the two. The FIFO holds samples only while the
  // output register is full. A sample is dropped only when all five places
  // are taken and the output register is not read in that cycle.

  logic [31:0] entry [4];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  fill;                     // FIFO entries in use, 0 to 4
  logic        fifo_empty;
  logic        fifo_full;
  logic [31:0] sample;
  logic [31:0] next_data;
  logic        next_valid;

  assign fifo_empty = (fill == 3'd0);
  assign fifo_full  = fill[2];
  assign sample     = {sample_i, sample_q};
  assign next_data  = fifo_empty ? sample : entry[read_pointer];
  assign next_valid = ~fifo_empty | sample_valid;

  // OUTCOME WITH READY HIGH

  // The output register loads the FIFO head, or the arriving sample when the
  // FIFO is empty.
  logic [1:0] read_on_ready;
  logic [1:0] write_on_ready;
  logic [2:0] fill_on_ready;

  assign read_on_ready  = read_pointer + {1'b0, ~fifo_empty};
  assign write_on_ready = write_pointer + {1'b0, sample_valid & ~fifo_empty};
  assign fill_on_ready  = fifo_empty ? 3'd0 : fill - {2'd0, ~sample_valid};

  // OUTCOME WITH READY LOW

  // A full output register holds and the sample goes into the FIFO if there
  // is room; an empty one loads as with ready high.
  logic        valid_on_low;
  logic [31:0] data_on_low;
  logic [1:0]  write_on_low;
  logic [2:0]  fill_on_low;
  logic        drop_on_low;

  assign valid_on_low = valid | next_valid;
  assign data_on_low  = valid ? {out_i, out_q} : next_data;
  assign write_on_low = valid ? write_pointer + {1'b0, sample_valid & ~fifo_full} : write_on_ready;
  assign fill_on_low  = valid ? fill + {2'd0, sample_valid & ~fifo_full} : fill_on_ready;
  assign drop_on_low  = sample_valid & fifo_full;

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (ready) begin
      valid <= next_valid;
    end else begin
      valid <= valid_on_low;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      {out_i, out_q} <= next_data;
    end else begin
      {out_i, out_q} <= data_on_low;
    end
  end

  // FIFO

  // The entry at the write pointer is free unless the FIFO is full, so it
  // takes every arriving sample and the pointer moves only when the sample is
  // kept. When the FIFO is full that entry is the head, which is overwritten
  // only as it leaves.
  logic [3:0] take_on_ready;
  logic [3:0] take_on_low;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign take_on_ready[k] = sample_valid & (write_pointer == 2'(k));
    assign take_on_low[k]   = take_on_ready[k] & ~fifo_full;

    always_ff @(posedge clk) begin
      if (ready ? take_on_ready[k] : take_on_low[k]) begin
        entry[k] <= sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      fill          <= 3'd0;
    end else if (ready) begin
      read_pointer  <= read_on_ready;
      write_pointer <= write_on_ready;
      fill          <= fill_on_ready;
    end else begin
      write_pointer <= write_on_low;
      fill          <= fill_on_low;
    end
  end

  // OVERFLOW

  // A drop in the cycle of a clear command still sets the flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
    end else if (ready) begin
      overflow <= overflow & ~clear_overflow;
    end else begin
      overflow <= drop_on_low | (overflow & ~clear_overflow);
    end
  end

endmodule
