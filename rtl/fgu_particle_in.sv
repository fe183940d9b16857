// Particle input port and per-particle bases.
// The port pins go straight into flops, and part_in_ready is a one-cycle pulse,
// so a transfer is seen one cycle later as a registered valid after a pulse.
// The accepted record is range checked and turned into the walk start values
// (first column, bank address bits, rotation) in that cycle, and its tag,
// last and error bits are kept per slot until the record leaves.
module fgu_particle_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        part_in_valid,
  output logic        part_in_ready,
  input  logic [95:0] part_in_data,
  input  logic        part_in_last,

  input  logic        admit,
  input  logic        read_half,
  output logic        accepted,
  output logic        accepted_last,

  output logic        load,
  output logic        load_slot,
  output logic        start,
  output logic        start_slot,
  output logic [19:0] frac_x,
  output logic [19:0] frac_y,
  output logic [19:0] frac_z,

  output logic        start_half,
  output logic        start_kill,
  output logic        start_last,
  output logic [6:0]  start_column,
  output logic [3:0]  start_high,
  output logic        start_skip,
  output logic [1:0]  start_rotate,
  output logic        start_odd,

  output logic [47:0] slot_tag,
  output logic [1:0]  slot_last,
  output logic [1:0]  slot_error
);

  // port registers
  logic        port_valid;
  logic [95:0] port_data;
  logic        port_last;

  always_ff @(posedge clk) begin
    port_valid <= part_in_valid;
    port_data <= part_in_data;
    port_last <= part_in_last;
  end

  // pulsed ready
  logic ready_seen;

  assign accepted = port_valid & ready_seen;
  assign accepted_last = accepted & port_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_in_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      part_in_ready <= admit & ~part_in_ready & ~accepted;
      ready_seen <= part_in_ready;
    end
  end

  // range check
  logic [3:0] base_x;
  logic [3:0] base_y;
  logic [3:0] base_z;
  logic       in_range;

  assign base_x = port_data[23:20];
  assign base_y = port_data[47:44];
  assign base_z = port_data[71:68];

  assign in_range = (base_x >= 4'd2) & (base_x <= 4'd7) & (base_y >= 4'd2) & (base_y <= 4'd7) & (base_z >= 4'd2) & (base_z <= 4'd12);

  // first column and bank addressing
  // The walk starts at footprint column (0, 1), which is column 11 * (bx - 2) + (by - 2) + 1.
  logic [6:0] column;
  logic [3:0] z_start;
  logic [2:0] first_pair;
  logic [3:0] high;

  assign column = {base_x, 3'b000} + {2'b00, base_x, 1'b0} + {3'b000, base_x} + {3'b000, base_y} - 7'd23;
  assign z_start = base_z - 4'd2;
  assign first_pair = z_start[3:1];

  // bank b reads its upper pair b + 4 when b lies below the first pair
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      high[bank] = first_pair > 3'(bank);
    end
  end

  // holding register
  logic       slot;
  logic       clk_hold;

  fgu_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    start_slot <= slot;
    start_half <= read_half;
    start_kill <= ~in_range;
    start_last <= port_last;
    start_column <= column;
    start_high <= high;
    start_skip <= first_pair == 3'd5;
    start_rotate <= first_pair[1:0];
    start_odd <= z_start[0];
  end

  // Slot pointer and walk start
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
      start <= 1'b0;
    end else begin
      slot <= slot ^ accepted;
      start <= accepted;
    end
  end

  // Load of the front end in the accepting cycle, straight from the port register
  assign load = accepted;
  assign load_slot = slot;
  assign frac_x = port_data[19:0];
  assign frac_y = port_data[43:24];
  assign frac_z = port_data[67:48];

  // record data per slot
  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic        write;
    logic        clk_tag;
    logic [23:0] tag;

    assign write = accepted & (slot == 1'(index));

    fgu_clock_gate u_cg_tag (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (clk_tag)
    );

    always_ff @(posedge clk_tag) begin
      tag <= port_data[95:72];
    end

    assign slot_tag[24*index +: 24] = tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_last[index] <= 1'b0;
        slot_error[index] <= 1'b0;
      end else if (write) begin
        slot_last[index] <= port_last;
        slot_error[index] <= ~in_range;
      end
    end
  end

endmodule
