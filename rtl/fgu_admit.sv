// Admission of particles at the input port.
// A ready pulse follows a cycle in which the engine is enabled and armed, the half
// that the next particle reads is loaded, the sequencer is free by the time the
// particle's first column issues, and fewer than two records are outstanding.
// After a core reset the engine stays disarmed until enable was seen low, then high.
module fgu_admit #(
  parameter int LANES = 10
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       enable,
  input  logic [1:0] loaded,

  input  logic       accepted,
  input  logic       accepted_last,
  input  logic       delivered,

  output logic       admit,
  output logic       run,
  output logic       armed,
  output logic       busy,
  output logic       read_half
);

  localparam int PHASES = 10 / LANES;

  // Pulse at t needs the previous walk's last issue at t + 2 or earlier. The wait
  // is loaded in the cycle after the previous transfer and reaches zero at t - 1.
  localparam int WALK_WAIT = fgu_pkg::COLUMNS * PHASES - 3;

  // armed state
  logic enable_seen_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen_low <= 1'b0;
      armed <= 1'b0;
    end else begin
      enable_seen_low <= enable_seen_low | ~enable;
      armed <= armed | (enable_seen_low & enable);
    end
  end

  assign run = enable & armed;

  // read half
  always_ff @(posedge clk) begin
    if (rst) begin
      read_half <= 1'b0;
    end else begin
      read_half <= read_half ^ accepted_last;
    end
  end

  // sequencer wait
  logic [6:0] walk_count;
  logic       walk_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_count <= '0;
    end else if (accepted) begin
      walk_count <= 7'(WALK_WAIT);
    end else if (!walk_free) begin
      walk_count <= walk_count - 7'd1;
    end
  end

  assign walk_free = walk_count == 7'd0;

  // outstanding records
  logic [1:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (accepted & ~delivered) begin
      outstanding <= outstanding + 2'd1;
    end else if (delivered & ~accepted) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  assign busy = outstanding != 2'd0;

  assign admit = run & loaded[read_half] & walk_free & (outstanding < 2'd2);

endmodule
