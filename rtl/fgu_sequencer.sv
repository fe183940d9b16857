// Column sequencer.
// A start pulse loads the particle's walk, and the 32 footprint columns then issue
// one per column time (i outer, j inner, corners skipped), with the SRAM address
// and read enables registered in the issue cycle. Column data follows the read
// through a sideband pipeline that is tapped where the buffer, align, z stage,
// 2-D weights, xy stage and result see that column.
module fgu_sequencer #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_slot,
  input  logic        start_half,
  input  logic        start_kill,
  input  logic        start_last,
  input  logic [6:0]  start_column,
  input  logic [3:0]  start_high,
  input  logic        start_skip,
  input  logic [1:0]  start_rotate,
  input  logic        start_odd,

  output logic [3:0]  rd_en,
  output logic        rd_half,
  output logic [31:0] rd_addr,

  output logic        align_valid,
  output logic        align_kill,
  output logic [1:0]  align_rotate,
  output logic        align_odd,

  output logic        z_valid,
  output logic        z_phase,
  output logic        z_slot,

  output logic [2:0]  weight_i,
  output logic [2:0]  weight_j,
  output logic        weight_slot,

  output logic        xy_valid,
  output logic        xy_first,
  output logic        xy_last,

  output logic        done_slot,
  output logic [1:0]  release_half
);

  localparam int PHASES = 10 / LANES;
  localparam int ALIGN_STAGE = 2;
  localparam int Z_STAGE = 3;
  localparam int XY_STAGE = Z_STAGE + fgu_pkg::Z_LATENCY;
  localparam int WEIGHT_STAGE = XY_STAGE - fgu_pkg::W2_LATENCY;
  localparam int DONE_STAGE = XY_STAGE + fgu_pkg::XY_LATENCY;

  // walk position
  logic       issue_valid;
  logic       issue_phase;
  logic [2:0] column_i;
  logic [2:0] column_j;
  logic [6:0] column;
  logic       phase_end;
  logic       advance;
  logic       row_end;
  logic       walk_end;
  logic       next_valid;

  assign phase_end = (PHASES == 1) | issue_phase;
  assign advance = issue_valid & phase_end;
  assign walk_end = (column_i == 3'd5) & (column_j == 3'd4);
  assign next_valid = start | (issue_valid & ~(phase_end & walk_end));

  always_comb begin
    if ((column_i == 3'd0) || (column_i == 3'd5)) begin
      row_end = column_j == 3'd4;
    end else begin
      row_end = column_j == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
    end else begin
      issue_valid <= next_valid;
      issue_phase <= (PHASES == 2) & issue_valid & ~issue_phase & ~start;
    end
  end

  // next column
  // Moving to the next row adds 11 - 5 = 6, one more where the corner at j = 0 of
  // row 5 is skipped or row 0 ended at j = 4.
  logic       clk_walk;
  logic       step_walk;
  logic [6:0] row_step;

  assign step_walk = start | advance;
  assign row_step = ((column_i == 3'd0) || (column_i == 3'd4)) ? 7'd7 : 7'd6;

  fgu_clock_gate u_cg_walk (
    .clk         (clk),
    .enable      (step_walk),
    .test_enable (scan_en),
    .gated_clk   (clk_walk)
  );

  always_ff @(posedge clk_walk) begin
    if (start) begin
      column_i <= 3'd0;
      column_j <= 3'd1;
      column <= start_column;
    end else if (row_end) begin
      column_i <= column_i + 3'd1;
      column_j <= (column_i == 3'd4) ? 3'd1 : 3'd0;
      column <= column + row_step;
    end else begin
      column_j <= column_j + 3'd1;
      column <= column + 7'd1;
    end
  end

  // particle constants
  logic       clk_particle;
  logic       issue_slot;
  logic       issue_half;
  logic       issue_kill;
  logic       issue_last;
  logic [3:0] issue_high;
  logic       issue_skip;
  logic [1:0] issue_rotate;
  logic       issue_odd;

  fgu_clock_gate u_cg_particle (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_particle)
  );

  always_ff @(posedge clk_particle) begin
    issue_slot <= start_slot;
    issue_half <= start_half;
    issue_kill <= start_kill;
    issue_last <= start_last;
    issue_high <= start_high;
    issue_skip <= start_skip;
    issue_rotate <= start_rotate;
    issue_odd <= start_odd;
  end

  // read enables
  // Out-of-range particles read nothing, and bank 0 is not read when its pair would be 8.
  logic next_kill;
  logic next_skip;

  assign next_kill = start ? start_kill : issue_kill;
  assign next_skip = start ? start_skip : issue_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
    end else begin
      rd_en[0] <= next_valid & ~next_kill & ~next_skip;
      rd_en[1] <= next_valid & ~next_kill;
      rd_en[2] <= next_valid & ~next_kill;
      rd_en[3] <= next_valid & ~next_kill;
    end
  end

  assign rd_half = issue_half;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rd_addr[8*bank +: 8] = {column, issue_high[bank]};
    end
  end

  // sideband pipeline
  typedef struct packed {
    logic       phase;
    logic       phase_end;
    logic       slot;
    logic       half;
    logic [2:0] i;
    logic [2:0] j;
    logic       first;
    logic       last;
    logic       particle_last;
    logic       kill;
    logic [1:0] rotate;
    logic       odd;
  } column_info_t;

  column_info_t issue_info;
  column_info_t [DONE_STAGE:1] info;
  logic         info_valid [1:DONE_STAGE];

  assign issue_info.phase = issue_phase;
  assign issue_info.phase_end = phase_end;
  assign issue_info.slot = issue_slot;
  assign issue_info.half = issue_half;
  assign issue_info.i = column_i;
  assign issue_info.j = column_j;
  assign issue_info.first = (column_i == 3'd0) & (column_j == 3'd1);
  assign issue_info.last = walk_end;
  assign issue_info.particle_last = issue_last;
  assign issue_info.kill = issue_kill;
  assign issue_info.rotate = issue_rotate;
  assign issue_info.odd = issue_odd;

  always_ff @(posedge clk) begin
    info[1] <= issue_info;
    for (int stage = 2; stage <= DONE_STAGE; stage++) begin
      info[stage] <= info[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= DONE_STAGE; stage++) begin
        info_valid[stage] <= 1'b0;
      end
    end else begin
      info_valid[1] <= issue_valid;
      for (int stage = 2; stage <= DONE_STAGE; stage++) begin
        info_valid[stage] <= info_valid[stage - 1];
      end
    end
  end

  // half release
  // The release follows the buffer read of the particle's final column, so the
  // loader's first write to that half comes after the last read.
  logic release_now;

  assign release_now = info_valid[1] & info[1].phase_end & info[1].last & info[1].particle_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_half <= '0;
    end else begin
      release_half[0] <= release_now & ~info[1].half;
      release_half[1] <= release_now & info[1].half;
    end
  end

  // stage taps
  assign align_valid = info_valid[ALIGN_STAGE];
  assign align_kill = info[ALIGN_STAGE].kill;
  assign align_rotate = info[ALIGN_STAGE].rotate;
  assign align_odd = info[ALIGN_STAGE].odd;

  assign z_valid = info_valid[Z_STAGE];
  assign z_phase = info[Z_STAGE].phase;
  assign z_slot = info[Z_STAGE].slot;

  assign weight_i = info[WEIGHT_STAGE].i;
  assign weight_j = info[WEIGHT_STAGE].j;
  assign weight_slot = info[WEIGHT_STAGE].slot;

  assign xy_valid = info_valid[XY_STAGE] & info[XY_STAGE].phase_end;
  assign xy_first = info[XY_STAGE].first;
  assign xy_last = info[XY_STAGE].last;

  assign done_slot = info[DONE_STAGE].slot;

endmodule
