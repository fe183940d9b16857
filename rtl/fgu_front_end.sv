// Spline taps of the three coordinates, double-buffered by particle slot. A load starts all three
// spline units together, and the taps are written into the loaded slot's registers at the end of
// the fourth cycle. The other slot's registers are clocked only by their own loads, so they never
// change while this slot is written.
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

  // Load and slot pipeline
  logic [3:1] stage_valid;
  logic [3:1] stage_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_slot <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], load};
      stage_slot <= {stage_slot[2:1], slot};
    end
  end

  logic [2:0] stage_enable;
  assign stage_enable = {stage_valid[2:1], load};

  // Spline units
  logic [4*13-1:0] weights_x;
  logic [4*13-1:0] weights_y;
  logic [4*13-1:0] weights_z;
  logic [6*13-1:0] differences_x;
  logic [6*13-1:0] differences_y;
  logic [6*13-1:0] differences_z;

  fgu_spline_taps u_spline_x (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .fraction     (frac_x),
    .weights      (weights_x),
    .differences  (differences_x)
  );

  fgu_spline_taps u_spline_y (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .fraction     (frac_y),
    .weights      (weights_y),
    .differences  (differences_y)
  );

  fgu_spline_taps u_spline_z (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .fraction     (frac_z),
    .weights      (weights_z),
    .differences  (differences_z)
  );

  // Tap registers per slot
  for (genvar s = 0; s < 2; s++) begin : slot_taps
    logic write;
    logic clk_slot;
    logic [4*13-1:0] weights_x_q;
    logic [4*13-1:0] weights_y_q;
    logic [4*13-1:0] weights_z_q;
    logic [6*13-1:0] differences_x_q;
    logic [6*13-1:0] differences_y_q;
    logic [6*13-1:0] differences_z_q;

    assign write = stage_valid[3] & (stage_slot[3] == 1'(s));

    fgu_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      weights_x_q <= weights_x;
      weights_y_q <= weights_y;
      weights_z_q <= weights_z;
      differences_x_q <= differences_x;
      differences_y_q <= differences_y;
      differences_z_q <= differences_z;
    end

    assign wx[s*52 +: 52] = weights_x_q;
    assign wy[s*52 +: 52] = weights_y_q;
    assign wz[s*52 +: 52] = weights_z_q;
    assign dx[s*78 +: 78] = differences_x_q;
    assign dy[s*78 +: 78] = differences_y_q;
    assign dz[s*78 +: 78] = differences_z_q;
  end

endmodule
