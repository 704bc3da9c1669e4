// Shifts a pseudo-random pattern through every scan chain of one level's netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  MARGIN = 256;     // cycles compared after the longest chain has filled
  localparam real PERIOD_NS = 10.0; // shift mode

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                inverting [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int                failures = 0;

  // DESIGN

  // Functional inputs are left open and rst_n is held high. With scan_en high
  // every scan flop takes its scan input, and the clock gates stay open.
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CHAINS

  initial begin
    int          cycles;
    int          value;
    logic [30:0] pattern [CHAINS];

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "missing +length%0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value))
        $fatal(1, "missing +inverting%0d", chain);
      inverting[chain] = value;
      if (length[chain] + MARGIN > cycles)
        cycles = length[chain] + MARGIN;
      pattern[chain] = 31'(32'h2545f491 * (chain + 1));
    end
    sent = new[cycles];
    seen = new[cycles];

    // Shift
    // PRBS31 on each chain from its own start. The input changes at the
    // falling edge, and the output is read 1 ns later, so that a chain of
    // length L gives back the bit sent L rising edges earlier.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;

      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern[chain][30];
        pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
      end
      scan_in = bits;
      sent[cycle] = bits;
      #1;
      seen[cycle] = scan_out;
    end

    // Check
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain, cycles);

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // Every bit from the chain's length on must be the one sent that many
  // cycles earlier, inverted when the chain has an odd number of stages, and
  // never unknown. The bits before it are the flops' start state and are not
  // judged.
  task automatic check_chain(input int chain, input int cycles);
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    int                wrong;
    int                unknown;
    int                found_length;
    int                found_inverting;

    wrong = 0;
    unknown = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      output_word = seen[cycle];
      input_word = sent[cycle - length[chain]];
      if (output_word[chain] !== (input_word[chain] ^ inverting[chain][0]))
        wrong++;
      if (output_word[chain] !== 1'b0 && output_word[chain] !== 1'b1)
        unknown++;
    end

    if (wrong == 0) begin
      $display("chain %0d length %0d inverting %0d PASS", chain, length[chain], inverting[chain]);
      return;
    end

    // Measured delay
    // The shortest delay at which the last MARGIN bits match the pattern,
    // straight or inverted.
    found_length = -1;
    found_inverting = 0;
    for (int delay = 0; delay <= cycles - MARGIN && found_length < 0; delay++) begin
      int straight;
      int inverted;

      straight = 0;
      inverted = 0;
      for (int cycle = cycles - MARGIN; cycle < cycles; cycle++) begin
        output_word = seen[cycle];
        input_word = sent[cycle - delay];
        straight += (output_word[chain] === input_word[chain]) ? 1 : 0;
        inverted += (output_word[chain] === ~input_word[chain]) ? 1 : 0;
      end
      if (straight == MARGIN || inverted == MARGIN) begin
        found_length = delay;
        found_inverting = (inverted == MARGIN) ? 1 : 0;
      end
    end

    failures++;
    if (found_length < 0)
      $display("chain %0d length %0d inverting %0d FAIL: %0d of %0d bits wrong, %0d unknown, no delay up to %0d matches",
               chain, length[chain], inverting[chain], wrong, cycles - length[chain], unknown, cycles - MARGIN);
    else
      $display("chain %0d length %0d inverting %0d FAIL: %0d of %0d bits wrong, %0d unknown, measured length %0d inverting %0d",
               chain, length[chain], inverting[chain], wrong, cycles - length[chain], unknown, found_length,
               found_inverting);
  endtask

endmodule
