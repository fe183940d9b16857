// Core status counters and sticky error bits
module fgu_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        particle_started,
  input  logic        particle_killed,
  input  logic        delivered,
  input  logic        brick_done,
  input  logic        length_error,
  input  logic        sign_error,

  input  logic [1:0]  loaded,
  input  logic        armed,
  input  logic        busy,

  output logic [5:0]  status,
  output logic [31:0] count_particles,
  output logic [31:0] count_fields,
  output logic [31:0] count_range,
  output logic [31:0] count_bricks
);

  // The clear command wins over an increment in the same cycle.
  logic wipe;

  assign wipe = rst | clear;

  // counters
  logic [3:0]  increment;
  logic [31:0] count [4];

  assign increment[0] = particle_started;
  assign increment[1] = delivered;
  assign increment[2] = particle_killed;
  assign increment[3] = brick_done;

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        clk_count;
    logic [31:0] value;
    logic [31:0] value_next;

    // A plain value + 1 is rebuilt by synthesis as a ripple chain that misses
    // the clock once placed, so the increment uses the prefix adder.
    fgu_prefix_adder #(.WIDTH(32)) u_increment (
      .in_a     (value),
      .in_b     ('0),
      .carry_in (1'b1),
      .sum      (value_next)
    );

    fgu_clock_gate u_cg_count (
      .clk         (clk),
      .enable      (increment[index] | wipe),
      .test_enable (scan_en),
      .gated_clk   (clk_count)
    );

    always_ff @(posedge clk_count) begin
      if (wipe) begin
        value <= '0;
      end else begin
        value <= value_next;
      end
    end

    assign count[index] = value;
  end

  assign count_particles = count[0];
  assign count_fields = count[1];
  assign count_range = count[2];
  assign count_bricks = count[3];

  // sticky errors
  logic length_sticky;
  logic sign_sticky;

  always_ff @(posedge clk) begin
    if (wipe) begin
      length_sticky <= 1'b0;
      sign_sticky <= 1'b0;
    end else begin
      length_sticky <= length_sticky | length_error;
      sign_sticky <= sign_sticky | sign_error;
    end
  end

  assign status = {busy, armed, loaded[1], loaded[0], sign_sticky, length_sticky};

endmodule
