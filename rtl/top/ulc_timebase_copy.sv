// Timebase output register of one partition, placed next to its pins.
module ulc_timebase_copy (
  input  logic       clk,
  input  logic       reset,              // synchronous, active high
  input  logic       symbol_start,
  input  logic       weight_load,
  input  logic [7:0] weight_index,
  input  logic       pilot_window,
  input  logic       pilot_last,
  input  logic [5:0] chips,
  output logic       tb_symbol_start,
  output logic       tb_weight_load,
  output logic [7:0] tb_weight_index,
  output logic       tb_pilot_window,
  output logic       tb_pilot_last,
  output logic [5:0] tb_chips
);

  always_ff @(posedge clk) begin
    if (reset) begin
      tb_symbol_start <= 1'b0;
      tb_weight_load  <= 1'b0;
      tb_pilot_window <= 1'b0;
      tb_pilot_last   <= 1'b0;
    end else begin
      tb_symbol_start <= symbol_start;
      tb_weight_load  <= weight_load;
      tb_pilot_window <= pilot_window;
      tb_pilot_last   <= pilot_last;
    end
  end

  always_ff @(posedge clk) begin
    tb_weight_index <= weight_index;
    tb_chips        <= chips;
  end

endmodule
