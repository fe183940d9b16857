// 2-D weights gX, gY and gZ of column (i, j) from the weight taps of the column slot.
// gX and gY are each the difference of two products rounded on their own, with the
// spline weights U = W / 2 of the neighbouring nodes, so that the weights of one row
// or column sum to exactly zero. Stage 1 picks the taps and reduces the five 13 x 13
// Booth products to two rows each with the rounding half already in. Stage 2 adds
// the rows and rounds half to even by 12 bits, and stage 3 subtracts and saturates
// to 13 bits.
module fgu_weights_2d (
  input  logic         clk,
  input  logic [2:0]   col_i,
  input  logic [2:0]   col_j,
  input  logic         slot,
  input  logic [103:0] wx,
  input  logic [155:0] dx,
  input  logic [103:0] wy,
  input  logic [155:0] dy,
  output logic [12:0]  weight_x,
  output logic [12:0]  weight_y,
  output logic [12:0]  weight_z
);

  localparam int WIDTH = 26;

  // The difference taps are not needed here, because each difference weight is
  // formed from the spline weights of the two neighbouring nodes.
  logic unused_taps;

  assign unused_taps = ^{dx, dy};

  // weight taps of the column slot
  logic [51:0] slot_wx;
  logic [51:0] slot_wy;

  assign slot_wx = slot ? wx[103:52] : wx[51:0];
  assign slot_wy = slot ? wy[103:52] : wy[51:0];

  // Wfull at the column node, U at the nodes below and above; zero off the spline
  logic [12:0] node_wx;
  logic [12:0] lower_ux;
  logic [12:0] upper_ux;
  logic [12:0] node_wy;
  logic [12:0] lower_uy;
  logic [12:0] upper_uy;

  fgu_weight_nodes u_nodes_x (
    .taps   (slot_wx),
    .index  (col_i),
    .weight (node_wx),
    .lower  (lower_ux),
    .upper  (upper_ux)
  );

  fgu_weight_nodes u_nodes_y (
    .taps   (slot_wy),
    .index  (col_j),
    .weight (node_wy),
    .lower  (lower_uy),
    .upper  (upper_uy)
  );

  // five products in carry-save form, each with 2^11 added for its rounding
  logic [2*WIDTH-1:0] pair_x_upper;
  logic [2*WIDTH-1:0] pair_x_lower;
  logic [2*WIDTH-1:0] pair_y_upper;
  logic [2*WIDTH-1:0] pair_y_lower;
  logic [2*WIDTH-1:0] pair_z;

  fgu_booth_product #(
    .MULTIPLICAND_BITS (13),
    .WIDTH             (WIDTH),
    .ADDEND            (64'd2048)
  ) u_product_x_upper (
    .multiplier   (node_wy),
    .multiplicand (upper_ux),
    .rows         (pair_x_upper)
  );

  fgu_booth_product #(
    .MULTIPLICAND_BITS (13),
    .WIDTH             (WIDTH),
    .ADDEND            (64'd2048)
  ) u_product_x_lower (
    .multiplier   (node_wy),
    .multiplicand (lower_ux),
    .rows         (pair_x_lower)
  );

  fgu_booth_product #(
    .MULTIPLICAND_BITS (13),
    .WIDTH             (WIDTH),
    .ADDEND            (64'd2048)
  ) u_product_y_upper (
    .multiplier   (node_wx),
    .multiplicand (upper_uy),
    .rows         (pair_y_upper)
  );

  fgu_booth_product #(
    .MULTIPLICAND_BITS (13),
    .WIDTH             (WIDTH),
    .ADDEND            (64'd2048)
  ) u_product_y_lower (
    .multiplier   (node_wx),
    .multiplicand (lower_uy),
    .rows         (pair_y_lower)
  );

  fgu_booth_product #(
    .MULTIPLICAND_BITS (13),
    .WIDTH             (WIDTH),
    .ADDEND            (64'd2048)
  ) u_product_z (
    .multiplier   (node_wx),
    .multiplicand (node_wy),
    .rows         (pair_z)
  );

  // stage 1 registers
  logic [2*WIDTH-1:0] stage1_x_upper;
  logic [2*WIDTH-1:0] stage1_x_lower;
  logic [2*WIDTH-1:0] stage1_y_upper;
  logic [2*WIDTH-1:0] stage1_y_lower;
  logic [2*WIDTH-1:0] stage1_z;

  always_ff @(posedge clk) begin
    stage1_x_upper <= pair_x_upper;
    stage1_x_lower <= pair_x_lower;
    stage1_y_upper <= pair_y_upper;
    stage1_y_lower <= pair_y_lower;
    stage1_z <= pair_z;
  end

  // stage 2 rounding of each product
  logic [13:0] rounded_x_upper;
  logic [13:0] rounded_x_lower;
  logic [13:0] rounded_y_upper;
  logic [13:0] rounded_y_lower;
  logic [13:0] rounded_z;

  fgu_weight_round u_round_x_upper (
    .rows     (stage1_x_upper),
    .quotient (rounded_x_upper)
  );

  fgu_weight_round u_round_x_lower (
    .rows     (stage1_x_lower),
    .quotient (rounded_x_lower)
  );

  fgu_weight_round u_round_y_upper (
    .rows     (stage1_y_upper),
    .quotient (rounded_y_upper)
  );

  fgu_weight_round u_round_y_lower (
    .rows     (stage1_y_lower),
    .quotient (rounded_y_lower)
  );

  fgu_weight_round u_round_z (
    .rows     (stage1_z),
    .quotient (rounded_z)
  );

  // stage 2 registers
  logic [13:0] stage2_x_upper;
  logic [13:0] stage2_x_lower;
  logic [13:0] stage2_y_upper;
  logic [13:0] stage2_y_lower;
  logic [13:0] stage2_z;

  always_ff @(posedge clk) begin
    stage2_x_upper <= rounded_x_upper;
    stage2_x_lower <= rounded_x_lower;
    stage2_y_upper <= rounded_y_upper;
    stage2_y_lower <= rounded_y_lower;
    stage2_z <= rounded_z;
  end

  // stage 3 differences and saturation
  logic [13:0] difference_x;
  logic [13:0] difference_y;
  logic [12:0] result_x;
  logic [12:0] result_y;
  logic [12:0] result_z;

  fgu_prefix_adder #(.WIDTH(14)) u_subtract_x (
    .in_a     (stage2_x_upper),
    .in_b     (~stage2_x_lower),
    .carry_in (1'b1),
    .sum      (difference_x)
  );

  fgu_prefix_adder #(.WIDTH(14)) u_subtract_y (
    .in_a     (stage2_y_upper),
    .in_b     (~stage2_y_lower),
    .carry_in (1'b1),
    .sum      (difference_y)
  );

  fgu_saturate #(.IN_BITS(14), .OUT_BITS(13)) u_saturate_x (
    .value     (difference_x),
    .saturated (result_x)
  );

  fgu_saturate #(.IN_BITS(14), .OUT_BITS(13)) u_saturate_y (
    .value     (difference_y),
    .saturated (result_y)
  );

  fgu_saturate #(.IN_BITS(14), .OUT_BITS(13)) u_saturate_z (
    .value     (stage2_z),
    .saturated (result_z)
  );

  // output registers
  always_ff @(posedge clk) begin
    weight_x <= result_x;
    weight_y <= result_y;
    weight_z <= result_z;
  end

endmodule
