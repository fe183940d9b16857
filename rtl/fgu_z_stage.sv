// Column sums cW and cD of the ten tap products, rounded half to even by 12 bits
// and saturated to 24 bits. Stage 1 registers the Booth digits of the column slot
// and the potentials. Each product lane then forms seven radix-4 Booth partial
// product rows and a row of negation bits, and each sum is one counter tree over the
// rows of its lanes: stage 2 takes the first two compressor levels and stage 3 two
// more together with the sign extension and the rounding half. Stage 4 closes the
// trees and adds, and stage 5 finishes the rounding and saturates.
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

  // rows left in the stage 2 registers by two compressor levels
  localparam int FIRST_ROWS = 8;
  localparam int SECOND_ROWS = (LANES == 10) ? 12 : 2;

  // Stage 3 adds the constant. At five lanes the D sum takes the phase 0 rows of
  // the second tree and the phase 1 rows of both trees.
  localparam int STAGE3_W_ROWS = FIRST_ROWS + 1;
  localparam int STAGE3_D_ROWS = ((LANES == 10) ? SECOND_ROWS : FIRST_ROWS + 4) + 1;

  // rows left in the stage 3 registers
  localparam int THIRD_W_ROWS = 3;
  localparam int THIRD_D_ROWS = 4;

  // minus the inverted sign bits of the rows of n products, plus the rounding half
  function automatic logic [WIDTH-1:0] sum_constant(int products);
    logic [63:0] signs;
    signs = '0;
    for (int j = 0; j < 7; j++)
      signs = signs + (64'd1 << (24 + 2 * j));
    return WIDTH'((64'd1 << 11) - 64'(products) * signs);
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_W = sum_constant(4);
  localparam logic [WIDTH-1:0] CONSTANT_D = sum_constant(6);

  // Booth digits of every tap of both slots. The taps are static while a slot is
  // in use, so the column slot only selects among ready digits, which keeps the
  // slot fan-out off the encoders.
  logic [20:0] digits [2][10];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar k = 0; k < 10; k++) begin : g_tap
      logic [12:0] tap;

      if (k < 4) begin : g_weight
        assign tap = wz[52*slot + 13*k +: 13];
      end
      else begin : g_difference
        assign tap = dz[78*slot + 13*(k-4) +: 13];
      end

      fgu_booth_encoder u_encoder (
        .multiplier (tap),
        .one        (digits[slot][k][6:0]),
        .two        (digits[slot][k][13:7]),
        .negative   (digits[slot][k][20:14])
      );
    end
  end

  // digit of every lane for the column slot and phase
  logic [LANES-1:0][20:0] lane_digits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    if (LANES == 10) begin : g_full
      assign lane_digits[lane] = in_slot ? digits[1][lane] : digits[0][lane];
    end
    else if (lane < 4) begin : g_shared
      // W(lane) in phase 0, D(lane + 1) in phase 1, both on phi(lane + 1)
      always_comb begin
        case ({in_slot, in_phase})
          2'b00: lane_digits[lane] = digits[0][lane];
          2'b01: lane_digits[lane] = digits[0][lane+5];
          2'b10: lane_digits[lane] = digits[1][lane];
          default: lane_digits[lane] = digits[1][lane+5];
        endcase
      end
    end
    else begin : g_outer
      // D(0) on phi(0) in phase 0, D(5) on phi(5) in phase 1
      always_comb begin
        case ({in_slot, in_phase})
          2'b00: lane_digits[lane] = digits[0][4];
          2'b01: lane_digits[lane] = digits[0][9];
          2'b10: lane_digits[lane] = digits[1][4];
          default: lane_digits[lane] = digits[1][9];
        endcase
      end
    end
  end

  // At five lanes phi(5) takes the place of phi(0) in phase 1.
  logic [23:0] first_potential;

  assign first_potential = (LANES == 5 && in_phase) ? phi[120 +: 24] : phi[0 +: 24];

  // stage 1 registers
  logic [LANES-1:0][20:0] stage1_digits;
  logic [143:0] stage1_phi;
  logic         stage1_phase;
  logic         stage1_valid;

  always_ff @(posedge clk) begin
    stage1_digits <= lane_digits;
    stage1_phi <= {phi[143:24], first_potential};
    stage1_phase <= in_phase;
    stage1_valid <= in_valid & (LANES == 10 || in_phase);
  end

  // product lanes
  logic [8*WIDTH-1:0] lane_rows [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [20:0]      digit;
    logic [23:0]      multiplicand;
    logic [WIDTH-1:0] negation;

    assign digit = stage1_digits[lane];

    // negation bit of row j at bit 2j
    always_comb begin
      negation = '0;
      for (int j = 0; j < 7; j++)
        negation[2*j] = digit[14+j];
    end

    assign lane_rows[lane][7*WIDTH +: WIDTH] = negation;

    if (lane < 4) begin : g_inner
      assign multiplicand = stage1_phi[24*(lane+1) +: 24];
    end
    else if (LANES == 10) begin : g_difference
      assign multiplicand = stage1_phi[24*(lane-4) +: 24];
    end
    else begin : g_outer
      assign multiplicand = stage1_phi[0 +: 24];
    end

    fgu_booth_rows #(
      .MULTIPLICAND_BITS (24),
      .WIDTH             (WIDTH)
    ) u_rows (
      .multiplicand (multiplicand),
      .one          (digit[6:0]),
      .two          (digit[13:7]),
      .negative     (digit[20:14]),
      .rows         (lane_rows[lane][0 +: 7*WIDTH])
    );
  end

  // stage 2 trees: lanes 0 to 3, and the other lanes
  logic [4*8*WIDTH-1:0]            first_rows;
  logic [SECOND_LANES*8*WIDTH-1:0] second_rows;
  logic [FIRST_ROWS*WIDTH-1:0]     first_reduced;
  logic [SECOND_ROWS*WIDTH-1:0]    second_reduced;

  for (genvar lane = 0; lane < 4; lane++) begin : g_first
    assign first_rows[lane*8*WIDTH +: 8*WIDTH] = lane_rows[lane];
  end

  for (genvar lane = 0; lane < SECOND_LANES; lane++) begin : g_second
    assign second_rows[lane*8*WIDTH +: 8*WIDTH] = lane_rows[lane+4];
  end

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (32),
    .OUT_ROWS (FIRST_ROWS)
  ) u_first_tree (
    .rows_in  (first_rows),
    .rows_out (first_reduced)
  );

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (8 * SECOND_LANES),
    .OUT_ROWS (SECOND_ROWS)
  ) u_second_tree (
    .rows_in  (second_rows),
    .rows_out (second_reduced)
  );

  // stage 2 registers
  logic [FIRST_ROWS*WIDTH-1:0]  stage2_first;
  logic [SECOND_ROWS*WIDTH-1:0] stage2_second;
  logic                         stage2_phase;
  logic                         stage2_valid;

  always_ff @(posedge clk) begin
    stage2_first <= first_reduced;
    stage2_second <= second_reduced;
    stage2_phase <= stage1_phase;
    stage2_valid <= stage1_valid;
  end

  // stage 3 inputs of both sums
  logic [STAGE3_W_ROWS*WIDTH-1:0] stage3_w_rows;
  logic [STAGE3_D_ROWS*WIDTH-1:0] stage3_d_rows;
  logic [THIRD_W_ROWS*WIDTH-1:0]  w_reduced;
  logic [THIRD_D_ROWS*WIDTH-1:0]  d_reduced;
  logic [THIRD_W_ROWS*WIDTH-1:0]  stage3_w;
  logic [THIRD_D_ROWS*WIDTH-1:0]  stage3_d;
  logic                           stage3_valid;

  assign stage3_w_rows = {CONSTANT_W, stage2_first};

  if (LANES == 10) begin : g_full
    assign stage3_d_rows = {CONSTANT_D, stage2_second};

    always_ff @(posedge clk) begin
      stage3_w <= w_reduced;
    end
  end
  else begin : g_half
    // The W sum and the D(0) rows are complete after phase 0. They are held
    // through phase 1, when the D tree adds them to the phase 1 rows.
    logic               clk_phase0;
    logic [2*WIDTH-1:0] phase0_d;

    fgu_clock_gate u_cg_phase0 (
      .clk         (clk),
      .enable      (~stage2_phase),
      .test_enable (scan_en),
      .gated_clk   (clk_phase0)
    );

    always_ff @(posedge clk_phase0) begin
      stage3_w <= w_reduced;
      phase0_d <= stage2_second;
    end

    assign stage3_d_rows = {CONSTANT_D, phase0_d, stage2_second, stage2_first};
  end

  // stage 3 trees
  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (STAGE3_W_ROWS),
    .OUT_ROWS (THIRD_W_ROWS)
  ) u_w_tree (
    .rows_in  (stage3_w_rows),
    .rows_out (w_reduced)
  );

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (STAGE3_D_ROWS),
    .OUT_ROWS (THIRD_D_ROWS)
  ) u_d_tree (
    .rows_in  (stage3_d_rows),
    .rows_out (d_reduced)
  );

  // stage 3 registers
  always_ff @(posedge clk) begin
    stage3_d <= d_reduced;
    stage3_valid <= stage2_valid;
  end

  // stage 4 trees down to two rows, then the carry-propagate adders (the sums
  // already hold the rounding half)
  logic [2*WIDTH-1:0] w_pair;
  logic [2*WIDTH-1:0] d_pair;
  logic [WIDTH-1:0]   total_w;
  logic [WIDTH-1:0]   total_d;

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (THIRD_W_ROWS),
    .OUT_ROWS (2)
  ) u_w_final (
    .rows_in  (stage3_w),
    .rows_out (w_pair)
  );

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (THIRD_D_ROWS),
    .OUT_ROWS (2)
  ) u_d_final (
    .rows_in  (stage3_d),
    .rows_out (d_pair)
  );

  fgu_prefix_adder #(.WIDTH(WIDTH)) u_adder_w (
    .in_a     (w_pair[WIDTH-1:0]),
    .in_b     (w_pair[2*WIDTH-1:WIDTH]),
    .carry_in (1'b0),
    .sum      (total_w)
  );

  fgu_prefix_adder #(.WIDTH(WIDTH)) u_adder_d (
    .in_a     (d_pair[WIDTH-1:0]),
    .in_b     (d_pair[2*WIDTH-1:WIDTH]),
    .carry_in (1'b0),
    .sum      (total_d)
  );

  // stage 4 registers: the quotient and whether the remainder was exactly a half
  logic [WIDTH-13:0] stage4_w;
  logic [WIDTH-13:0] stage4_d;
  logic              stage4_tie_w;
  logic              stage4_tie_d;
  logic              stage4_valid;

  always_ff @(posedge clk) begin
    stage4_w <= total_w[WIDTH-1:12];
    stage4_d <= total_d[WIDTH-1:12];
    stage4_tie_w <= total_w[11:0] == '0;
    stage4_tie_d <= total_d[11:0] == '0;
    stage4_valid <= stage3_valid;
  end

  // stage 5: a tie rounded up to an odd quotient goes back to the even one
  logic [WIDTH-13:0] rounded_w;
  logic [WIDTH-13:0] rounded_d;
  logic [23:0]       saturated_w;
  logic [23:0]       saturated_d;

  assign rounded_w = {stage4_w[WIDTH-13:1], stage4_w[0] & ~stage4_tie_w};
  assign rounded_d = {stage4_d[WIDTH-13:1], stage4_d[0] & ~stage4_tie_d};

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
    out_valid <= stage4_valid;
  end

endmodule
