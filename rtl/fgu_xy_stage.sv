// Accumulation of the three field components over the columns of a particle.
// Stage 1 reduces each 13 x 24 Booth product to two rows, stage 2 adds them into
// a registered product, and stage 3 is the accumulator loop, which loads the
// product on the first column and adds it on the others. The sums are copied into
// result registers with the last column and held there until the next done.
module fgu_xy_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [12:0] weight_x,
  input  logic [12:0] weight_y,
  input  logic [12:0] weight_z,
  input  logic [23:0] sum_w,
  input  logic [23:0] sum_d,
  output logic        done,
  output logic [43:0] acc_x,
  output logic [43:0] acc_y,
  output logic [43:0] acc_z
);

  localparam int WIDTH = 37;

  // products in carry-save form
  logic [2*WIDTH-1:0] pair_x;
  logic [2*WIDTH-1:0] pair_y;
  logic [2*WIDTH-1:0] pair_z;

  fgu_booth_product #(
    .MULTIPLICAND_BITS (24),
    .WIDTH             (WIDTH)
  ) u_product_x (
    .multiplier   (weight_x),
    .multiplicand (sum_w),
    .rows         (pair_x)
  );

  fgu_booth_product #(
    .MULTIPLICAND_BITS (24),
    .WIDTH             (WIDTH)
  ) u_product_y (
    .multiplier   (weight_y),
    .multiplicand (sum_w),
    .rows         (pair_y)
  );

  fgu_booth_product #(
    .MULTIPLICAND_BITS (24),
    .WIDTH             (WIDTH)
  ) u_product_z (
    .multiplier   (weight_z),
    .multiplicand (sum_d),
    .rows         (pair_z)
  );

  // stage 1 registers
  logic [2*WIDTH-1:0] stage1_x;
  logic [2*WIDTH-1:0] stage1_y;
  logic [2*WIDTH-1:0] stage1_z;
  logic               stage1_valid;
  logic               stage1_first;
  logic               stage1_last;

  always_ff @(posedge clk) begin
    stage1_x <= pair_x;
    stage1_y <= pair_y;
    stage1_z <= pair_z;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end
    else begin
      stage1_valid <= in_valid;
      stage1_first <= in_valid & in_first;
      stage1_last <= in_valid & in_last;
    end
  end

  // stage 2 product registers
  logic [WIDTH-1:0] sum_x;
  logic [WIDTH-1:0] sum_y;
  logic [WIDTH-1:0] sum_z;
  logic [WIDTH-1:0] product_x;
  logic [WIDTH-1:0] product_y;
  logic [WIDTH-1:0] product_z;
  logic             stage2_valid;
  logic             stage2_first;
  logic             stage2_last;

  fgu_prefix_adder #(.WIDTH(WIDTH)) u_adder_x (
    .in_a     (stage1_x[WIDTH-1:0]),
    .in_b     (stage1_x[2*WIDTH-1:WIDTH]),
    .carry_in (1'b0),
    .sum      (sum_x)
  );

  fgu_prefix_adder #(.WIDTH(WIDTH)) u_adder_y (
    .in_a     (stage1_y[WIDTH-1:0]),
    .in_b     (stage1_y[2*WIDTH-1:WIDTH]),
    .carry_in (1'b0),
    .sum      (sum_y)
  );

  fgu_prefix_adder #(.WIDTH(WIDTH)) u_adder_z (
    .in_a     (stage1_z[WIDTH-1:0]),
    .in_b     (stage1_z[2*WIDTH-1:WIDTH]),
    .carry_in (1'b0),
    .sum      (sum_z)
  );

  always_ff @(posedge clk) begin
    product_x <= sum_x;
    product_y <= sum_y;
    product_z <= sum_z;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
    end
  end

  // accumulator loops: one adder and the load select
  logic [43:0] extended_x;
  logic [43:0] extended_y;
  logic [43:0] extended_z;
  logic [43:0] added_x;
  logic [43:0] added_y;
  logic [43:0] added_z;
  logic [43:0] next_x;
  logic [43:0] next_y;
  logic [43:0] next_z;
  logic [43:0] total_x;
  logic [43:0] total_y;
  logic [43:0] total_z;

  assign extended_x = 44'(signed'(product_x));
  assign extended_y = 44'(signed'(product_y));
  assign extended_z = 44'(signed'(product_z));

  fgu_prefix_adder #(.WIDTH(44)) u_accumulate_x (
    .in_a     (total_x),
    .in_b     (extended_x),
    .carry_in (1'b0),
    .sum      (added_x)
  );

  fgu_prefix_adder #(.WIDTH(44)) u_accumulate_y (
    .in_a     (total_y),
    .in_b     (extended_y),
    .carry_in (1'b0),
    .sum      (added_y)
  );

  fgu_prefix_adder #(.WIDTH(44)) u_accumulate_z (
    .in_a     (total_z),
    .in_b     (extended_z),
    .carry_in (1'b0),
    .sum      (added_z)
  );

  assign next_x = stage2_first ? extended_x : added_x;
  assign next_y = stage2_first ? extended_y : added_y;
  assign next_z = stage2_first ? extended_z : added_z;

  // accumulators load on valid columns only
  logic clk_total;

  fgu_clock_gate u_cg_total (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_total)
  );

  always_ff @(posedge clk_total) begin
    total_x <= next_x;
    total_y <= next_y;
    total_z <= next_z;
  end

  // results load with the last column
  logic clk_result;

  fgu_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (stage2_last),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    acc_x <= next_x;
    acc_y <= next_y;
    acc_z <= next_z;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= stage2_last;
  end

endmodule
