// Farrow branch filters: the Lagrange basis of the tap set in powers of mu, times N!.
module ulc_farrow_branches #(
  parameter  int FARROW_ORDER = 3,
  localparam int WIDTH = (FARROW_ORDER == 2) ? 10 : (FARROW_ORDER == 3) ? 12 : 14
) (
  input  logic [FARROW_ORDER:0][7:0]       taps,    // tap 0 is the newest
  output logic [FARROW_ORDER:0][WIDTH-1:0] branch   // branch m multiplies mu^m
);

  // COEFFICIENTS

  // Rows are powers of mu, columns run from the newest tap (k = -1, or -2 at order 4)
  function automatic int coefficient(int power, int tap);
    int row [5];
    row = '{0, 0, 0, 0, 0};
    if (FARROW_ORDER == 2) begin
      case (power)
        0: row = '{ 0,  2,  0,  0,  0};
        1: row = '{-1,  0,  1,  0,  0};
        2: row = '{ 1, -2,  1,  0,  0};
        default: ;
      endcase
    end else if (FARROW_ORDER == 3) begin
      case (power)
        0: row = '{ 0,  6,  0,  0,  0};
        1: row = '{-2, -3,  6, -1,  0};
        2: row = '{ 3, -6,  3,  0,  0};
        3: row = '{-1,  3, -3,  1,  0};
        default: ;
      endcase
    end else begin
      case (power)
        0: row = '{ 0,   0,  24,   0,   0};
        1: row = '{ 2, -16,   0,  16,  -2};
        2: row = '{-1,  16, -30,  16,  -1};
        3: row = '{-2,   4,   0,  -4,   2};
        4: row = '{ 1,  -4,   6,  -4,   1};
        default: ;
      endcase
    end
    return row[tap];
  endfunction

  // BRANCH SUMS

  // Each sum fits WIDTH bits for 8-bit taps
  always_comb begin
    for (int power = 0; power <= FARROW_ORDER; power++) begin
      branch[power] = '0;
      for (int tap = 0; tap <= FARROW_ORDER; tap++)
        branch[power] = branch[power] + WIDTH'(coefficient(power, tap) * signed'(taps[tap]));
    end
  end

endmodule
