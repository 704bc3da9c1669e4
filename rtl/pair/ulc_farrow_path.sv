// One component (I or Q) of the Farrow interpolator, from the taps to the normalised sample.
module ulc_farrow_path #(
  parameter int FARROW_ORDER = 3
) (
  input  logic                       clk,
  input  logic [FARROW_ORDER:0][7:0] taps,   // tap register, tap 0 the newest
  input  logic [FARROW_ORDER:1][9:0] mu,     // mu at the first stage of each Horner step
  output logic [11:0]                y       // normalisation register
);

  // Branch values and Horner results of every order fit WIDTH bits
  localparam int WIDTH = (FARROW_ORDER == 2) ? 10 : (FARROW_ORDER == 3) ? 12 : 14;

  // Normalisation scale 8K and shift S
  localparam int NORM_SCALE = (FARROW_ORDER == 2) ? 8 : 8 * 683;
  localparam int NORM_SHIFT = (FARROW_ORDER == 2) ? 1 : (FARROW_ORDER == 3) ? 12 : 14;
  localparam int NORM_WIDTH = WIDTH + 14;

  // Horner sums in units of 2^-10
  localparam int SUM_WIDTH = WIDTH + 10;

  logic [FARROW_ORDER:0][WIDTH-1:0] branch_next;
  logic signed [WIDTH-1:0]          horner [1:FARROW_ORDER];
  logic signed [NORM_WIDTH-1:0]     normalised;

  // Full adder on every column, giving the sum row and the carry row
  function automatic logic [2*SUM_WIDTH-1:0] compress(
    logic [SUM_WIDTH-1:0] first,
    logic [SUM_WIDTH-1:0] second,
    logic [SUM_WIDTH-1:0] third
  );
    logic [SUM_WIDTH-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {first ^ second ^ third, majority[SUM_WIDTH-2:0], 1'b0};
  endfunction

  // BRANCH FILTERS

  ulc_farrow_branches #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_branches (
    .taps   (taps),
    .branch (branch_next)
  );

  // Branch m is delayed to stage 2(N - m) - 1, where the first half of its
  // Horner step takes it in
  for (genvar power = 0; power <= FARROW_ORDER; power++) begin : branch_delay
    localparam int LENGTH = (power == FARROW_ORDER) ? 1 : 2 * (FARROW_ORDER - power) - 1;

    logic signed [WIDTH-1:0] stage [1:LENGTH];

    always_ff @(posedge clk) begin
      stage[1] <= branch_next[power];
      for (int index = 2; index <= LENGTH; index++)
        stage[index] <= stage[index - 1];
    end
  end

  // HORNER STEPS

  // Step j forms h(N-j) = b(N-j) + ((h(N-j+1) * mu) >>> 10) in stages 2j and
  // 2j + 1. The first stage reduces the ten rows of the product and the branch
  // row to a sum and a carry row without carry propagation, and registers
  // both. The second adds them. The sum is exact, so the floor is too.
  for (genvar step = 1; step <= FARROW_ORDER; step++) begin : horner_step
    localparam int POWER = FARROW_ORDER - step;

    logic signed [WIDTH-1:0]     previous;
    logic signed [SUM_WIDTH-1:0] extended;
    logic [SUM_WIDTH-1:0]        row [0:10];         // rows 0 to 9 of the product, row 10 the branch
    logic [SUM_WIDTH-1:0]        level1_sum [0:2];
    logic [SUM_WIDTH-1:0]        level1_carry [0:2];
    logic [SUM_WIDTH-1:0]        level2_sum [0:1];
    logic [SUM_WIDTH-1:0]        level2_carry [0:1];
    logic [SUM_WIDTH-1:0]        level3_sum [0:1];
    logic [SUM_WIDTH-1:0]        level3_carry [0:1];
    logic [SUM_WIDTH-1:0]        level4_sum;
    logic [SUM_WIDTH-1:0]        level4_carry;
    logic [SUM_WIDTH-1:0]        level5_sum;
    logic [SUM_WIDTH-1:0]        level5_carry;
    logic [SUM_WIDTH-1:0]        partial_sum;
    logic [SUM_WIDTH-1:0]        partial_carry;
    logic [SUM_WIDTH-1:0]        sum;

    if (step == 1) begin : first
      assign previous = branch_delay[FARROW_ORDER].stage[1];
    end else begin : later
      assign previous = horner[step - 1];
    end

    // Rows
    assign extended = SUM_WIDTH'(previous);

    always_comb begin
      for (int index = 0; index < 10; index++)
        row[index] = mu[step][index] ? extended << index : '0;
      row[10] = {branch_delay[POWER].stage[2 * step - 1], 10'd0};
    end

    // Carry-save tree, eleven rows to two in five levels
    assign {level1_sum[0], level1_carry[0]} = compress(row[0], row[1], row[2]);
    assign {level1_sum[1], level1_carry[1]} = compress(row[3], row[4], row[5]);
    assign {level1_sum[2], level1_carry[2]} = compress(row[6], row[7], row[8]);
    assign {level2_sum[0], level2_carry[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    assign {level2_sum[1], level2_carry[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
    assign {level3_sum[0], level3_carry[0]} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
    assign {level3_sum[1], level3_carry[1]} = compress(level2_carry[1], row[9], row[10]);
    assign {level4_sum, level4_carry} = compress(level3_sum[0], level3_carry[0], level3_sum[1]);
    assign {level5_sum, level5_carry} = compress(level4_sum, level4_carry, level3_carry[1]);

    always_ff @(posedge clk) begin
      partial_sum <= level5_sum;
      partial_carry <= level5_carry;
    end

    // Carry propagation
    assign sum = partial_sum + partial_carry;

    always_ff @(posedge clk) begin
      horner[step] <= sum[SUM_WIDTH-1:10];
    end
  end

  // NORMALISATION

  // |y| stays below 1,430 for any 8-bit taps, so no saturation is needed
  assign normalised = horner[FARROW_ORDER] * NORM_WIDTH'(NORM_SCALE) + NORM_WIDTH'(2 ** (NORM_SHIFT - 1));

  always_ff @(posedge clk) begin
    y <= normalised[NORM_SHIFT +: 12];
  end

endmodule
