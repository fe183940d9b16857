// Cubic B-spline weights and difference taps of one coordinate, exact to the last bit. The first
// cycle squares the 20-bit fraction, the second multiplies the square by the fraction into a
// carry-save cube, and the third forms the four numerators plus the rounding offset and keeps bits
// 62:50 of each. The taps leave combinationally in the fourth cycle, after the division by three.
module fgu_spline_taps (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [2:0]      stage_enable,
  input  logic [19:0]     fraction,
  output logic [4*13-1:0] weights,
  output logic [6*13-1:0] differences
);

  localparam int WIDTH = 63;
  localparam logic [WIDTH-1:0] ONE = 1;
  localparam logic [WIDTH-1:0] ROUNDING = ONE << 50 | ONE << 49;

  // Square, first cycle
  logic [12*40-1:0] square_rows;
  logic [39:0] square_sum;
  logic [39:0] square_carry;
  logic [39:0] square;

  fgu_spline_booth_rows #(
    .MULTIPLICAND_BITS (20),
    .MULTIPLIER_BITS   (20),
    .PRODUCT_BITS      (40)
  ) u_square_rows (
    .multiplicand (fraction),
    .multiplier   (fraction),
    .rows         (square_rows)
  );

  fgu_spline_counter_tree #(
    .ROWS  (12),
    .WIDTH (40)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  fgu_prefix_adder #(
    .WIDTH (40)
  ) u_square_adder (
    .in_a     (square_sum),
    .in_b     (square_carry),
    .carry_in (1'b0),
    .sum      (square)
  );

  // Bit 1 of a square is always 0, so it is not stored. A register that can only load a constant
  // is removed or tied off in synthesis, and the netlist then differs from the RTL in its start state.
  logic clk_square;
  logic [39:2] square_high_first;
  logic square_low_first;
  logic [39:0] square_first;
  logic [19:0] fraction_first;

  fgu_clock_gate u_cg_square (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_square)
  );

  always_ff @(posedge clk_square) begin
    square_high_first <= square[39:2];
    square_low_first <= square[0];
    fraction_first <= fraction;
  end

  assign square_first = {square_high_first, 1'b0, square_low_first};

  // Cube in carry-save form, second cycle
  logic [12*WIDTH-1:0] cube_rows;
  logic [WIDTH-1:0] cube_sum;
  logic [WIDTH-1:0] cube_carry;

  fgu_spline_booth_rows #(
    .MULTIPLICAND_BITS (40),
    .MULTIPLIER_BITS   (20),
    .PRODUCT_BITS      (WIDTH)
  ) u_cube_rows (
    .multiplicand (square_first),
    .multiplier   (fraction_first),
    .rows         (cube_rows)
  );

  fgu_spline_counter_tree #(
    .ROWS  (12),
    .WIDTH (WIDTH)
  ) u_cube_tree (
    .rows  (cube_rows),
    .sum   (cube_sum),
    .carry (cube_carry)
  );

  // The cube stays in two rows here to keep the final adder out of this cycle. Its rows are 63 bits
  // wide, not 60, because the third cycle takes three times the cube modulo 2^63. This tree gives
  // sum bits 62:61 = 2'b11 and carry bit 62 = 0 for every square and fraction (proven with a SAT
  // solver), so those bits are not stored either.
  logic clk_cube;
  logic [60:0] cube_sum_second;
  logic [61:0] cube_carry_second;
  logic [39:2] square_high_second;
  logic square_low_second;
  logic [39:0] square_second;
  logic [19:0] fraction_second;

  fgu_clock_gate u_cg_cube (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_cube)
  );

  always_ff @(posedge clk_cube) begin
    cube_sum_second <= cube_sum[60:0];
    cube_carry_second <= cube_carry[61:0];
    square_high_second <= square_high_first;
    square_low_second <= square_low_first;
    fraction_second <= fraction_first;
  end

  assign square_second = {square_high_second, 1'b0, square_low_second};

  // Numerator terms modulo 2^63
  logic [WIDTH-1:0] cube_a;
  logic [WIDTH-1:0] cube_b;
  logic [WIDTH-1:0] cube_a_twice;
  logic [WIDTH-1:0] cube_b_twice;
  logic [WIDTH-1:0] square_20;
  logic [WIDTH-1:0] square_21;
  logic [WIDTH-1:0] square_22;
  logic [WIDTH-1:0] fraction_40;
  logic [WIDTH-1:0] fraction_41;

  assign cube_a = {2'b11, cube_sum_second};
  assign cube_b = {1'b0, cube_carry_second};
  assign cube_a_twice = cube_a << 1;
  assign cube_b_twice = cube_b << 1;
  assign square_20 = WIDTH'(square_second) << 20;
  assign square_21 = WIDTH'(square_second) << 21;
  assign square_22 = WIDTH'(square_second) << 22;
  assign fraction_40 = WIDTH'(fraction_second) << 40;
  assign fraction_41 = WIDTH'(fraction_second) << 41;

  // Each inverted row is a negation that still owes its +1, collected in the constant row.
  // P0 = -C + 3*2^20*S - 3*2^40*F + 2^60
  // P1 = 3*C - 6*2^20*S + 4*2^60
  // P2 = -3*C + 3*2^20*S + 3*2^40*F + 2^60
  // P3 = C
  localparam logic [WIDTH-1:0] CONSTANT_0 = (ONE << 60) + ROUNDING + 4;
  localparam logic [WIDTH-1:0] CONSTANT_1 = (ONE << 62) + ROUNDING + 2;
  localparam logic [WIDTH-1:0] CONSTANT_2 = (ONE << 60) + ROUNDING + 4;

  logic [7*WIDTH-1:0] numerator_rows_0;
  logic [7*WIDTH-1:0] numerator_rows_1;
  logic [9*WIDTH-1:0] numerator_rows_2;
  logic [3*WIDTH-1:0] numerator_rows_3;

  assign numerator_rows_0 = {~cube_a, ~cube_b, square_20, square_21, ~fraction_40, ~fraction_41, CONSTANT_0};
  assign numerator_rows_1 = {cube_a, cube_b, cube_a_twice, cube_b_twice, ~square_21, ~square_22, CONSTANT_1};
  assign numerator_rows_2 = {~cube_a, ~cube_b, ~cube_a_twice, ~cube_b_twice, square_20, square_21, fraction_40, fraction_41, CONSTANT_2};
  assign numerator_rows_3 = {cube_a, cube_b, ROUNDING};

  logic [WIDTH-1:0] numerator_sum [4];
  logic [WIDTH-1:0] numerator_carry [4];
  logic [WIDTH-1:0] numerator [4];

  fgu_spline_counter_tree #(
    .ROWS  (7),
    .WIDTH (WIDTH)
  ) u_numerator_tree_0 (
    .rows  (numerator_rows_0),
    .sum   (numerator_sum[0]),
    .carry (numerator_carry[0])
  );

  fgu_spline_counter_tree #(
    .ROWS  (7),
    .WIDTH (WIDTH)
  ) u_numerator_tree_1 (
    .rows  (numerator_rows_1),
    .sum   (numerator_sum[1]),
    .carry (numerator_carry[1])
  );

  fgu_spline_counter_tree #(
    .ROWS  (9),
    .WIDTH (WIDTH)
  ) u_numerator_tree_2 (
    .rows  (numerator_rows_2),
    .sum   (numerator_sum[2]),
    .carry (numerator_carry[2])
  );

  fgu_spline_counter_tree #(
    .ROWS  (3),
    .WIDTH (WIDTH)
  ) u_numerator_tree_3 (
    .rows  (numerator_rows_3),
    .sum   (numerator_sum[3]),
    .carry (numerator_carry[3])
  );

  for (genvar k = 0; k < 4; k++) begin : numerator_add
    fgu_prefix_adder #(
      .WIDTH (WIDTH)
    ) u_adder (
      .in_a     (numerator_sum[k]),
      .in_b     (numerator_carry[k]),
      .carry_in (1'b0),
      .sum      (numerator[k])
    );
  end

  // Numerators over 2^50, third cycle
  logic clk_scaled;
  logic [12:0] scaled [4];

  fgu_clock_gate u_cg_scaled (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_scaled)
  );

  always_ff @(posedge clk_scaled) begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] <= numerator[k][62:50];
    end
  end

  // Weights u_k over three, fourth cycle
  logic [11:0] quotient [4];
  logic [12:0] spline [4];

  for (genvar k = 0; k < 4; k++) begin : third
    fgu_spline_divide_three u_divide (
      .dividend (scaled[k]),
      .quotient (quotient[k])
    );

    assign spline[k] = {1'b0, quotient[k]};
    assign weights[13*k +: 13] = spline[k] << 1;
  end

  // Difference taps at nodes b-2 .. b+3
  assign differences[0 +: 13] = spline[0];
  assign differences[13 +: 13] = spline[1];
  assign differences[26 +: 13] = spline[2] - spline[0];
  assign differences[39 +: 13] = spline[3] - spline[1];
  assign differences[52 +: 13] = -spline[2];
  assign differences[65 +: 13] = -spline[3];

endmodule
