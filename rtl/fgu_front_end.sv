// Spline taps of the three coordinates, double-buffered by particle slot. One pipelined spline unit
// is shared in time: its input register takes z in the load cycle, and x and y, held from the load,
// in the two cycles after. The z taps are written into the loaded slot's registers at the end of the
// fifth cycle and x and y one and two cycles later. The other slot's registers are clocked only by
// their own loads.
module fgu_front_end (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                load,
  input  logic                slot,
  input  logic [19:0]         frac_x,
  input  logic [19:0]         frac_y,
  input  logic [19:0]         frac_z,
  output logic [2*4*13-1:0]   wx,
  output logic [2*4*13-1:0]   wy,
  output logic [2*4*13-1:0]   wz,
  output logic [2*6*13-1:0]   dx,
  output logic [2*6*13-1:0]   dy,
  output logic [2*6*13-1:0]   dz
);

  // The 2-D weights read the x and y taps at load + LOAD_TO_ISSUE + 3 + Z_LATENCY - W2_LATENCY. If
  // that comes before they are stable, elaboration stops here on an undefined module.
  if (fgu_pkg::LOAD_TO_ISSUE + 3 + fgu_pkg::Z_LATENCY - fgu_pkg::W2_LATENCY < fgu_pkg::FRONT_XY_LATENCY) begin : xy_latency_check
    fgu_front_end_xy_taps_too_late u_xy_taps_too_late ();
  end

  // Load and slot pipeline
  logic [6:1] stage_valid;
  logic [6:1] stage_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_slot <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], load};
      stage_slot <= {stage_slot[5:1], slot};
    end
  end

  // Held x and y fractions
  logic clk_fraction;
  logic [19:0] fraction_x;
  logic [19:0] fraction_y;

  fgu_clock_gate u_cg_fraction (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_fraction)
  );

  always_ff @(posedge clk_fraction) begin
    fraction_x <= frac_x;
    fraction_y <= frac_y;
  end

  // Spline input, z then x then y. A load within two cycles of the previous one would take the
  // unit from that particle's x or y, so loads must be at least three cycles apart.
  logic input_enable;
  logic clk_input;
  logic [19:0] fraction;

  assign input_enable = load | stage_valid[1] | stage_valid[2];

  fgu_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  // The fraction is registered before the squaring stage, whose Booth rows load every bit heavily.
  always_ff @(posedge clk_input) begin
    fraction <= stage_valid[1] ? fraction_x : stage_valid[2] ? fraction_y : frac_z;
  end

  // Shared spline unit
  logic [2:0] stage_enable;
  logic [4*13-1:0] weights;
  logic [6*13-1:0] differences;

  assign stage_enable[0] = |stage_valid[3:1];
  assign stage_enable[1] = |stage_valid[4:2];
  assign stage_enable[2] = |stage_valid[5:3];

  fgu_spline_taps u_spline (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .fraction     (fraction),
    .weights      (weights),
    .differences  (differences)
  );

  // Tap registers per slot and coordinate
  for (genvar s = 0; s < 2; s++) begin : slot_taps
    logic write_z;
    logic write_x;
    logic write_y;
    logic clk_z;
    logic clk_x;
    logic clk_y;
    logic [4*13-1:0] weights_z;
    logic [4*13-1:0] weights_x;
    logic [4*13-1:0] weights_y;
    logic [6*13-1:0] differences_z;
    logic [6*13-1:0] differences_x;
    logic [6*13-1:0] differences_y;

    assign write_z = stage_valid[4] & (stage_slot[4] == 1'(s));
    assign write_x = stage_valid[5] & (stage_slot[5] == 1'(s));
    assign write_y = stage_valid[6] & (stage_slot[6] == 1'(s));

    fgu_clock_gate u_cg_z (
      .clk         (clk),
      .enable      (write_z),
      .test_enable (scan_en),
      .gated_clk   (clk_z)
    );

    fgu_clock_gate u_cg_x (
      .clk         (clk),
      .enable      (write_x),
      .test_enable (scan_en),
      .gated_clk   (clk_x)
    );

    fgu_clock_gate u_cg_y (
      .clk         (clk),
      .enable      (write_y),
      .test_enable (scan_en),
      .gated_clk   (clk_y)
    );

    always_ff @(posedge clk_z) begin
      weights_z <= weights;
      differences_z <= differences;
    end

    always_ff @(posedge clk_x) begin
      weights_x <= weights;
      differences_x <= differences;
    end

    always_ff @(posedge clk_y) begin
      weights_y <= weights;
      differences_y <= differences;
    end

    assign wx[s*52 +: 52] = weights_x;
    assign wy[s*52 +: 52] = weights_y;
    assign wz[s*52 +: 52] = weights_z;
    assign dx[s*78 +: 78] = differences_x;
    assign dy[s*78 +: 78] = differences_y;
    assign dz[s*78 +: 78] = differences_z;
  end

endmodule
