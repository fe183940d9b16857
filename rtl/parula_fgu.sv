// Parula-FGU particle-mesh field gather engine.
// Bricks of potentials fill the two halves of a ping-pong buffer, and each accepted
// particle walks its 32 footprint columns through the buffer, alignment, z stage
// and xy stage, one column per cycle at ten lanes. The rounded fields leave in
// particle order, and AXI4-Lite carries the enable, the clear command and status.
module parula_fgu #(
  parameter int LANES = 10
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         brick_in_valid,
  output logic         brick_in_ready,
  input  logic [127:0] brick_in_data,
  input  logic         brick_in_last,

  input  logic         part_in_valid,
  output logic         part_in_ready,
  input  logic [95:0]  part_in_data,
  input  logic         part_in_last,

  output logic         field_out_valid,
  input  logic         field_out_ready,
  output logic [119:0] field_out_data,
  output logic         field_out_last,
  output logic         field_out_error,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // resets
  logic rst;
  logic axi_rst;

  fgu_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  fgu_reset_sync u_axi_reset (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .reset   (axi_rst)
  );

  // registers
  logic [5:0]  status;
  logic [31:0] count_particles;
  logic [31:0] count_fields;
  logic [31:0] count_range;
  logic [31:0] count_bricks;
  logic        enable;
  logic        clear_toggle;
  logic        clear;

  fgu_axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_rst),
    .rst_sync_core   (rst),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .status          (status),
    .count_particles (count_particles),
    .count_fields    (count_fields),
    .count_range     (count_range),
    .count_bricks    (count_bricks),
    .enable          (enable),
    .clear_toggle    (clear_toggle)
  );

  fgu_command_sync u_command_sync (
    .clk          (clk),
    .rst          (rst),
    .axi_rst      (axi_rst),
    .clear_toggle (clear_toggle),
    .clear        (clear)
  );

  // admission
  logic       admit;
  logic       run;
  logic       armed;
  logic       busy;
  logic       read_half;
  logic       accepted;
  logic       accepted_last;
  logic       delivered;
  logic [1:0] loaded;

  fgu_admit #(
    .LANES (LANES)
  ) u_admit (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .loaded        (loaded),
    .accepted      (accepted),
    .accepted_last (accepted_last),
    .delivered     (delivered),
    .admit         (admit),
    .run           (run),
    .armed         (armed),
    .busy          (busy),
    .read_half     (read_half)
  );

  // particle input
  logic        load;
  logic        load_slot;
  logic        start;
  logic        start_slot;
  logic [19:0] frac_x;
  logic [19:0] frac_y;
  logic [19:0] frac_z;
  logic        start_half;
  logic        start_kill;
  logic        start_last;
  logic [6:0]  start_column;
  logic [3:0]  start_high;
  logic        start_skip;
  logic [1:0]  start_rotate;
  logic        start_odd;
  logic [47:0] slot_tag;
  logic [1:0]  slot_last;
  logic [1:0]  slot_error;

  fgu_particle_in u_particle_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .part_in_valid (part_in_valid),
    .part_in_ready (part_in_ready),
    .part_in_data  (part_in_data),
    .part_in_last  (part_in_last),
    .admit         (admit),
    .read_half     (read_half),
    .accepted      (accepted),
    .accepted_last (accepted_last),
    .load          (load),
    .load_slot     (load_slot),
    .start         (start),
    .start_slot    (start_slot),
    .frac_x        (frac_x),
    .frac_y        (frac_y),
    .frac_z        (frac_z),
    .start_half    (start_half),
    .start_kill    (start_kill),
    .start_last    (start_last),
    .start_column  (start_column),
    .start_high    (start_high),
    .start_skip    (start_skip),
    .start_rotate  (start_rotate),
    .start_odd     (start_odd),
    .slot_tag      (slot_tag),
    .slot_last     (slot_last),
    .slot_error    (slot_error)
  );

  // taps
  logic [103:0] wx;
  logic [103:0] wy;
  logic [103:0] wz;
  logic [155:0] dx;
  logic [155:0] dy;
  logic [155:0] dz;

  fgu_front_end u_front_end (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (load),
    .slot    (load_slot),
    .frac_x  (frac_x),
    .frac_y  (frac_y),
    .frac_z  (frac_z),
    .wx      (wx),
    .wy      (wy),
    .wz      (wz),
    .dx      (dx),
    .dy      (dy),
    .dz      (dz)
  );

  // column walk
  logic [3:0]  rd_en;
  logic        rd_half;
  logic [31:0] rd_addr;
  logic        align_valid;
  logic        align_kill;
  logic [1:0]  align_rotate;
  logic        align_odd;
  logic        z_valid;
  logic        z_phase;
  logic        z_slot;
  logic [2:0]  weight_i;
  logic [2:0]  weight_j;
  logic        weight_slot;
  logic        xy_valid;
  logic        xy_first;
  logic        xy_last;
  logic        done_slot;
  logic [1:0]  release_half;

  fgu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .start_slot   (start_slot),
    .start_half   (start_half),
    .start_kill   (start_kill),
    .start_last   (start_last),
    .start_column (start_column),
    .start_high   (start_high),
    .start_skip   (start_skip),
    .start_rotate (start_rotate),
    .start_odd    (start_odd),
    .rd_en        (rd_en),
    .rd_half      (rd_half),
    .rd_addr      (rd_addr),
    .align_valid  (align_valid),
    .align_kill   (align_kill),
    .align_rotate (align_rotate),
    .align_odd    (align_odd),
    .z_valid      (z_valid),
    .z_phase      (z_phase),
    .z_slot       (z_slot),
    .weight_i     (weight_i),
    .weight_j     (weight_j),
    .weight_slot  (weight_slot),
    .xy_valid     (xy_valid),
    .xy_first     (xy_first),
    .xy_last      (xy_last),
    .done_slot    (done_slot),
    .release_half (release_half)
  );

  // brick loading
  logic [3:0]   wr_en;
  logic         wr_half;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic         length_error;
  logic         sign_error;
  logic         brick_done;

  fgu_brick_loader u_brick_loader (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .brick_in_valid (brick_in_valid),
    .brick_in_ready (brick_in_ready),
    .brick_in_data  (brick_in_data),
    .brick_in_last  (brick_in_last),
    .run            (run),
    .release_half   (release_half),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .loaded         (loaded),
    .length_error   (length_error),
    .sign_error     (sign_error),
    .brick_done     (brick_done)
  );

  // buffer and alignment
  logic [191:0] bank_data;
  logic [143:0] phi;

  fgu_buffer u_buffer (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_half   (wr_half),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_half   (rd_half),
    .rd_addr   (rd_addr),
    .bank_data (bank_data)
  );

  fgu_align u_align (
    .clk       (clk),
    .scan_en   (scan_en),
    .bank_data (bank_data),
    .rotate    (align_rotate),
    .odd       (align_odd),
    .kill      (align_kill),
    .valid     (align_valid),
    .phi       (phi)
  );

  // column sums
  logic [23:0] sum_w;
  logic [23:0] sum_d;

  fgu_z_stage #(
    .LANES (LANES)
  ) u_z_stage (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (z_valid),
    .in_phase  (z_phase),
    .in_slot   (z_slot),
    .phi       (phi),
    .wz        (wz),
    .dz        (dz),
    .out_valid (),
    .sum_w     (sum_w),
    .sum_d     (sum_d)
  );

  // 2-D weights and accumulation
  logic [12:0] weight_x;
  logic [12:0] weight_y;
  logic [12:0] weight_z;
  logic        done;
  logic [43:0] acc_x;
  logic [43:0] acc_y;
  logic [43:0] acc_z;

  fgu_weights_2d u_weights_2d (
    .clk      (clk),
    .col_i    (weight_i),
    .col_j    (weight_j),
    .slot     (weight_slot),
    .wx       (wx),
    .dx       (dx),
    .wy       (wy),
    .dy       (dy),
    .weight_x (weight_x),
    .weight_y (weight_y),
    .weight_z (weight_z)
  );

  fgu_xy_stage u_xy_stage (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (xy_valid),
    .in_first (xy_first),
    .in_last  (xy_last),
    .weight_x (weight_x),
    .weight_y (weight_y),
    .weight_z (weight_z),
    .sum_w    (sum_w),
    .sum_d    (sum_d),
    .done     (done),
    .acc_x    (acc_x),
    .acc_y    (acc_y),
    .acc_z    (acc_z)
  );

  // field output
  fgu_field_out u_field_out (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .done            (done),
    .done_slot       (done_slot),
    .acc_x           (acc_x),
    .acc_y           (acc_y),
    .acc_z           (acc_z),
    .slot_tag        (slot_tag),
    .slot_last       (slot_last),
    .slot_error      (slot_error),
    .field_out_valid (field_out_valid),
    .field_out_ready (field_out_ready),
    .field_out_data  (field_out_data),
    .field_out_last  (field_out_last),
    .field_out_error (field_out_error),
    .delivered       (delivered)
  );

  // status
  fgu_status u_status (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .clear            (clear),
    .particle_started (load),
    .particle_killed  (start & start_kill),
    .delivered        (delivered),
    .brick_done       (brick_done),
    .length_error     (length_error),
    .sign_error       (sign_error),
    .loaded           (loaded),
    .armed            (armed),
    .busy             (busy),
    .status           (status),
    .count_particles  (count_particles),
    .count_fields     (count_fields),
    .count_range      (count_range),
    .count_bricks     (count_bricks)
  );

endmodule
