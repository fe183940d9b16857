// Column sums cW and cD of the ten tap products, rounded half to even by 12 bits
// and saturated to 24 bits. Each product lane Booth recodes its tap and forms seven
// partial product rows, and each sum is one counter tree over the rows of its
// lanes. Stage 1 reduces the rows, stage 2 closes the trees and adds the negation
// bits, the sign extension and the rounding half, stage 3 is the carry-propagate
// adder and stage 4 finishes the rounding and saturates.
module fgu_z_stage #(
  parameter int LANES = 10
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_phase,
  input  logic         in_slot,
  input  logic [143:0] phi,
  input  logic [103:0] wz,
  input  logic [155:0] dz,
  output logic         out_valid,
  output logic [23:0]  sum_w,
  output logic [23:0]  sum_d
);

  localparam int WIDTH = 40;
  localparam int SECOND_LANES = LANES - 4;

  // rows kept in the stage 1 registers per tree
  localparam int STAGE1_ROWS = (LANES == 10) ? 4 : 2;

  // At five lanes the second tree sees one product in each phase, and stage 2
  // adds three register sets of the D sum (phase 0 of the second tree, phase 1 of
  // both trees), so its tree is wider there.
  localparam int STAGE2_W_ROWS = STAGE1_ROWS + 5;
  localparam int STAGE2_D_ROWS = ((LANES == 10) ? STAGE1_ROWS : 3 * STAGE1_ROWS) + 7;

  // sign extension of the rows of n products, minus, plus the rounding half
  function automatic logic [WIDTH-1:0] sum_constant(int products);
    logic [63:0] signs;
    signs = '0;
    for (int j = 0; j < 7; j++)
      signs = signs + (64'd1 << (24 + 2 * j));
    return WIDTH'((64'd1 << 11) - 64'(products) * signs);
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_W = sum_constant(4);
  localparam logic [WIDTH-1:0] CONSTANT_D = sum_constant(6);

  // taps of the column slot
  logic [51:0] taps_w;
  logic [77:0] taps_d;

  assign taps_w = in_slot ? wz[103:52] : wz[51:0];
  assign taps_d = in_slot ? dz[155:78] : dz[77:0];

  // product lanes
  logic [7*WIDTH-1:0] lane_rows [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [12:0] tap;
    logic [23:0] multiplicand;
    logic [6:0]  one;
    logic [6:0]  two;
    logic [6:0]  negative;

    if (LANES == 10 && lane < 4) begin : g_weight
      assign tap = taps_w[13*lane +: 13];
      assign multiplicand = phi[24*(lane+1) +: 24];
    end
    else if (LANES == 10) begin : g_difference
      assign tap = taps_d[13*(lane-4) +: 13];
      assign multiplicand = phi[24*(lane-4) +: 24];
    end
    else if (lane < 4) begin : g_shared
      assign tap = in_phase ? taps_d[13*(lane+1) +: 13] : taps_w[13*lane +: 13];
      assign multiplicand = phi[24*(lane+1) +: 24];
    end
    else begin : g_outer
      assign tap = in_phase ? taps_d[65 +: 13] : taps_d[0 +: 13];
      assign multiplicand = in_phase ? phi[120 +: 24] : phi[0 +: 24];
    end

    fgu_booth_encoder u_encoder (
      .multiplier (tap),
      .one        (one),
      .two        (two),
      .negative   (negative)
    );

    fgu_booth_rows #(
      .MULTIPLICAND_BITS (24),
      .WIDTH             (WIDTH)
    ) u_rows (
      .multiplicand (multiplicand),
      .one          (one),
      .two          (two),
      .negative     (negative),
      .rows         (lane_rows[lane])
    );
  end

  // stage 1 trees: lanes 0 to 3, and the other lanes
  logic [4*7*WIDTH-1:0]            first_rows;
  logic [SECOND_LANES*7*WIDTH-1:0] second_rows;
  logic [STAGE1_ROWS*WIDTH-1:0]    first_reduced;
  logic [STAGE1_ROWS*WIDTH-1:0]    second_reduced;

  for (genvar lane = 0; lane < 4; lane++) begin : g_first
    assign first_rows[lane*7*WIDTH +: 7*WIDTH] = lane_rows[lane];
  end

  for (genvar lane = 0; lane < SECOND_LANES; lane++) begin : g_second
    assign second_rows[lane*7*WIDTH +: 7*WIDTH] = lane_rows[lane+4];
  end

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (28),
    .OUT_ROWS (STAGE1_ROWS)
  ) u_first_tree (
    .rows_in  (first_rows),
    .rows_out (first_reduced)
  );

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (7 * SECOND_LANES),
    .OUT_ROWS (STAGE1_ROWS)
  ) u_second_tree (
    .rows_in  (second_rows),
    .rows_out (second_reduced)
  );

  // stage 1 registers
  logic [STAGE1_ROWS*WIDTH-1:0] stage1_first;
  logic [STAGE1_ROWS*WIDTH-1:0] stage1_second;
  logic                         stage1_slot;
  logic                         stage1_valid;

  always_ff @(posedge clk) begin
    stage1_first <= first_reduced;
    stage1_second <= second_reduced;
    stage1_slot <= in_slot;
    stage1_valid <= in_valid & (LANES == 10 || in_phase);
  end

  // stage 2 inputs of both sums
  logic [STAGE2_W_ROWS*WIDTH-1:0] stage2_w_rows;
  logic [STAGE2_D_ROWS*WIDTH-1:0] stage2_d_rows;
  logic [4*WIDTH-1:0]             negation_w;
  logic [6*WIDTH-1:0]             negation_d;

  if (LANES == 10) begin : g_full
    assign stage2_w_rows = {CONSTANT_W, negation_w, stage1_first};
    assign stage2_d_rows = {CONSTANT_D, negation_d, stage1_second};
  end
  else begin : g_half
    // phase 0 rows, one cycle older than the phase 1 rows in the stage 1 registers
    logic [STAGE1_ROWS*WIDTH-1:0] phase0_first;
    logic [STAGE1_ROWS*WIDTH-1:0] phase0_second;

    always_ff @(posedge clk) begin
      phase0_first <= stage1_first;
      phase0_second <= stage1_second;
    end

    assign stage2_w_rows = {CONSTANT_W, negation_w, phase0_first};
    assign stage2_d_rows = {CONSTANT_D, negation_d, phase0_second, stage1_second, stage1_first};
  end

  // Negation bits of every digit. They depend on the taps alone, so they join the
  // sum here from the tap registers, one cycle after the partial products.
  logic [51:0] stage2_taps_w;
  logic [77:0] stage2_taps_d;

  assign stage2_taps_w = stage1_slot ? wz[103:52] : wz[51:0];
  assign stage2_taps_d = stage1_slot ? dz[155:78] : dz[77:0];

  for (genvar k = 0; k < 10; k++) begin : g_negation
    logic [12:0] tap;
    logic [6:0]  unused_one;
    logic [6:0]  unused_two;
    logic [6:0]  negative;
    logic [WIDTH-1:0] word;

    if (k < 4) begin : g_weight
      assign tap = stage2_taps_w[13*k +: 13];
    end
    else begin : g_difference
      assign tap = stage2_taps_d[13*(k-4) +: 13];
    end

    fgu_booth_encoder u_encoder (
      .multiplier (tap),
      .one        (unused_one),
      .two        (unused_two),
      .negative   (negative)
    );

    always_comb begin
      word = '0;
      for (int j = 0; j < 7; j++)
        word[2*j] = negative[j];
    end

    if (k < 4) begin : g_weight_word
      assign negation_w[k*WIDTH +: WIDTH] = word;
    end
    else begin : g_difference_word
      assign negation_d[(k-4)*WIDTH +: WIDTH] = word;
    end
  end

  // stage 2 trees
  logic [2*WIDTH-1:0] w_pair;
  logic [2*WIDTH-1:0] d_pair;

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (STAGE2_W_ROWS),
    .OUT_ROWS (2)
  ) u_w_tree (
    .rows_in  (stage2_w_rows),
    .rows_out (w_pair)
  );

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (STAGE2_D_ROWS),
    .OUT_ROWS (2)
  ) u_d_tree (
    .rows_in  (stage2_d_rows),
    .rows_out (d_pair)
  );

  // stage 2 registers
  logic [2*WIDTH-1:0] stage2_w;
  logic [2*WIDTH-1:0] stage2_d;
  logic               stage2_valid;

  always_ff @(posedge clk) begin
    stage2_w <= w_pair;
    stage2_d <= d_pair;
    stage2_valid <= stage1_valid;
  end

  // stage 3 carry-propagate adders, the sums already hold the rounding half
  logic [WIDTH-1:0] total_w;
  logic [WIDTH-1:0] total_d;

  fgu_prefix_adder #(.WIDTH(WIDTH)) u_adder_w (
    .in_a     (stage2_w[WIDTH-1:0]),
    .in_b     (stage2_w[2*WIDTH-1:WIDTH]),
    .carry_in (1'b0),
    .sum      (total_w)
  );

  fgu_prefix_adder #(.WIDTH(WIDTH)) u_adder_d (
    .in_a     (stage2_d[WIDTH-1:0]),
    .in_b     (stage2_d[2*WIDTH-1:WIDTH]),
    .carry_in (1'b0),
    .sum      (total_d)
  );

  // stage 3 registers: the quotient and whether the remainder was exactly a half
  logic [WIDTH-13:0] stage3_w;
  logic [WIDTH-13:0] stage3_d;
  logic              stage3_tie_w;
  logic              stage3_tie_d;
  logic              stage3_valid;

  always_ff @(posedge clk) begin
    stage3_w <= total_w[WIDTH-1:12];
    stage3_d <= total_d[WIDTH-1:12];
    stage3_tie_w <= total_w[11:0] == '0;
    stage3_tie_d <= total_d[11:0] == '0;
    stage3_valid <= stage2_valid;
  end

  // stage 4: a tie rounded up to an odd quotient goes back to the even one
  logic [WIDTH-13:0] rounded_w;
  logic [WIDTH-13:0] rounded_d;
  logic [23:0]       saturated_w;
  logic [23:0]       saturated_d;

  assign rounded_w = {stage3_w[WIDTH-13:1], stage3_w[0] & ~stage3_tie_w};
  assign rounded_d = {stage3_d[WIDTH-13:1], stage3_d[0] & ~stage3_tie_d};

  fgu_saturate #(.IN_BITS(WIDTH - 12), .OUT_BITS(24)) u_saturate_w (
    .value     (rounded_w),
    .saturated (saturated_w)
  );

  fgu_saturate #(.IN_BITS(WIDTH - 12), .OUT_BITS(24)) u_saturate_d (
    .value     (rounded_d),
    .saturated (saturated_d)
  );

  // output registers
  always_ff @(posedge clk) begin
    sum_w <= saturated_w;
    sum_d <= saturated_d;
    out_valid <= stage3_valid;
  end

endmodule
