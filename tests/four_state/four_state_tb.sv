// Four-state run of ulc_top in which no control output may be unknown after reset.
`timescale 1ns/1ps
module four_state_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int  RESET_MINIMUM = 8;   // cycles of rst_n low, from the specification
  localparam int  CONTROL_BITS = 12;

  // Opcodes
  localparam int OP_WEIGHT = 1;
  localparam int OP_PILOT = 2;
  localparam int OP_GAINS = 3;
  localparam int OP_THRESHOLD = 4;
  localparam int OP_RATIO = 6;
  localparam int OP_TIMING = 7;
  localparam int OP_COMMAND = 8;

  // DESIGN

  logic        clk = 1'b1;
  logic        rst_n;
  logic [63:0] sa_i = '0;
  logic [63:0] sa_q = '0;
  logic [7:0]  sa_valid = '0;
  logic [7:0]  sa_ovr = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_last = 1'b0;
  logic [31:0] cfg_data = '0;
  logic [15:0] layer0_i;
  logic [15:0] layer0_q;
  logic [15:0] layer1_i;
  logic [15:0] layer1_q;
  logic        layer0_valid;
  logic        layer1_valid;
  logic        layer0_ready = 1'b1;
  logic        layer1_ready = 1'b1;
  logic [1:0]  layer_overflow;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ulc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sa_i           (sa_i),
    .sa_q           (sa_q),
    .sa_valid       (sa_valid),
    .sa_ovr         (sa_ovr),
    .cfg_valid      (cfg_valid),
    .cfg_last       (cfg_last),
    .cfg_data       (cfg_data),
    .layer0_i       (layer0_i),
    .layer0_q       (layer0_q),
    .layer1_i       (layer1_i),
    .layer1_q       (layer1_q),
    .layer0_valid   (layer0_valid),
    .layer1_valid   (layer1_valid),
    .layer0_ready   (layer0_ready),
    .layer1_ready   (layer1_ready),
    .layer_overflow (layer_overflow),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // STATE

  int        reset_cycles = RESET_MINIMUM;
  int        cycle = 0;
  int        released = -1;      // first cycle with rst_n high after the last reset
  bit        judging = 0;
  int        judged = 0;
  int        valid_cycles [2] = '{0, 0};
  bit        streams_valid = 0;
  bit [31:0] cfg_words [$];
  bit        cfg_lasts [$];

  // CONTROL OUTPUTS

  function automatic string control_name(int index);
    if (index == 0)
      return "layer0_valid";
    if (index == 1)
      return "layer1_valid";
    if (index < 4)
      return $sformatf("layer_overflow[%0d]", index - 2);
    return $sformatf("scan_out[%0d]", index - 4);
  endfunction

  // Outputs are read at the falling edge, half a cycle after they change.
  // Layer data have no reset, so they are judged only while their valid is
  // high.
  task automatic check_controls();
    logic [CONTROL_BITS-1:0] control;

    control = {scan_out, layer_overflow, layer1_valid, layer0_valid};
    for (int index = 0; index < CONTROL_BITS; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1)
        fail($sformatf("%s is %b", control_name(index), control[index]));
    end
    if (layer0_valid === 1'b1) begin
      if ($isunknown({layer0_i, layer0_q}))
        fail($sformatf("layer0 data %h %h with layer0_valid high", layer0_i, layer0_q));
      valid_cycles[0]++;
    end
    if (layer1_valid === 1'b1) begin
      if ($isunknown({layer1_i, layer1_q}))
        fail($sformatf("layer1 data %h %h with layer1_valid high", layer1_i, layer1_q));
      valid_cycles[1]++;
    end
    judged++;
  endtask

  task automatic fail(string message);
    $display("FOUR STATE FAIL: %s in cycle %0d, %0d cycles after rst_n went high in cycle %0d",
             message, cycle, cycle - released, released);
    $finish;
  endtask

  // STIMULUS

  function automatic bit [31:0] header(int opcode, int operand);
    return {8'hA5, opcode[3:0], operand[19:0]};
  endfunction

  task automatic queue_packet(input bit [31:0] words []);
    for (int index = 0; index < words.size(); index++) begin
      cfg_words.push_back(words[index]);
      cfg_lasts.push_back(index == words.size() - 1);
    end
  endtask

  // Raw weight 0.5 + 0.25j on both streams and layers
  task automatic queue_weight(int partition, int entry);
    bit [31:0] words [];
    bit [95:0] weights;

    weights = {4{12'd512, 12'd256}};
    words = new[4];
    words[0] = header(OP_WEIGHT, (partition << 8) | entry);
    words[1] = weights[31:0];
    words[2] = weights[63:32];
    words[3] = weights[95:64];
    queue_packet(words);
  endtask

  task automatic queue_pair(int opcode, int operand, bit [31:0] payload);
    bit [31:0] words [];

    words = new[2];
    words[0] = header(opcode, operand);
    words[1] = payload;
    queue_packet(words);
  endtask

  task automatic queue_command(int bits);
    bit [31:0] words [];

    words = new[1];
    words[0] = header(OP_COMMAND, bits);
    queue_packet(words);
  endtask

  // Pilot words 255, 0 and 1 cover chips n - 1 to n + 1 of a 16-chip window
  // at offset 8.
  task automatic queue_pilot();
    queue_pair(OP_PILOT, 255, $urandom());
    queue_pair(OP_PILOT, 0, $urandom());
    queue_pair(OP_PILOT, 1, $urandom());
  endtask

  task automatic queue_setup();
    for (int partition = 0; partition < 4; partition++)
      queue_weight(partition, 0);
    queue_pilot();
    queue_pair(OP_GAINS, 0, {16'd0, 8'd4, 8'd16});      // ki 4, kp 16
    queue_pair(OP_THRESHOLD, 0, 32'd1);
    queue_pair(OP_RATIO, 0, 32'd25 << 16);              // carrier ratio 25
  endtask

  task automatic queue_timing();
    bit [31:0] words [];

    words = new[3];
    words[0] = header(OP_TIMING, 0);
    words[1] = {16'd8, 16'd64};                    // pilot_off 8, sym_len 64
    words[2] = {8'd0, 8'd1, 3'd0, 13'd16};         // pilot_period 1, pilot_len 16
    queue_packet(words);
  endtask

  // One cycle: read the outputs, then drive the inputs for the next edge.
  // Packets go out one word a cycle, back to back.
  task automatic step();
    @(negedge clk);
    if (judging)
      check_controls();

    for (int subarray = 0; subarray < 8; subarray++) begin
      sa_i[8 * subarray +: 8] = $urandom();
      sa_q[8 * subarray +: 8] = $urandom();
      sa_valid[subarray] = streams_valid && ($urandom_range(31, 0) != 0);
      sa_ovr[subarray] = ($urandom_range(63, 0) == 0);
    end
    layer0_ready = ($urandom_range(9, 0) != 0);
    layer1_ready = ($urandom_range(9, 0) != 0);

    if (cfg_words.size() > 0) begin
      cfg_valid = 1'b1;
      cfg_data = cfg_words.pop_front();
      cfg_last = cfg_lasts.pop_front();
    end else begin
      cfg_valid = 1'b0;
      cfg_data = $urandom();
      cfg_last = $urandom_range(1, 0);
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  // Called at a falling edge, so that rst_n is low in exactly reset_cycles
  // cycles. The outputs are judged from the first cycle with rst_n high on.
  task automatic reset();
    rst_n = 1'b0;
    run(reset_cycles);
    rst_n = 1'b1;
    released = cycle;
    judging = 1;
    check_controls();
  endtask

  always @(posedge clk)
    cycle++;

  // SEQUENCE

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      $display("reset of %0d cycles", reset_cycles);

    // Reset from the unknown start, then idle
    @(negedge clk);
    reset();
    run(100);

    // Tables, gains and timing, then the pilot bank swap and the start
    queue_setup();
    queue_timing();
    queue_command(1 << 2);
    run(120);
    queue_command(1 << 0);
    streams_valid = 1;
    run(200);

    // The other bank, for the run after the second reset
    queue_pilot();
    run(200);

    // Reset in mid-traffic, then a new run on the reset timing
    reset();
    run(100);
    queue_command(1 << 0);
    run(300);

    // A run in which no sample leaves would judge the data of neither layer.
    if (valid_cycles[0] == 0 || valid_cycles[1] == 0)
      fail($sformatf("only %0d and %0d layer samples were seen", valid_cycles[0], valid_cycles[1]));
    $display("FOUR STATE PASS: %0d control bits known in each of %0d cycles after reset, layer data known in %0d and %0d valid cycles",
             CONTROL_BITS, judged, valid_cycles[0], valid_cycles[1]);
    $finish;
  end

endmodule
