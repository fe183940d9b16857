// Whole-engine smoke run on one test case: bricks, particles and expected records
module tb_smoke;

  parameter int LANES = 10;
  parameter string CASE = "workload";
  parameter int BRICKS = 1;
  parameter int SINK = 1;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         brick_in_valid = 1'b0;
  logic         brick_in_ready;
  logic [127:0] brick_in_data = '0;
  logic         brick_in_last = 1'b0;
  logic         part_in_valid = 1'b0;
  logic         part_in_ready;
  logic [95:0]  part_in_data = '0;
  logic         part_in_last = 1'b0;
  logic         field_out_valid;
  logic         field_out_ready = 1'b0;
  logic [119:0] field_out_data;
  logic         field_out_last;
  logic         field_out_error;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    axi_clk <= ~axi_clk;
  end

  parula_fgu #(.LANES(LANES)) u_dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .brick_in_valid(brick_in_valid), .brick_in_ready(brick_in_ready),
    .brick_in_data(brick_in_data), .brick_in_last(brick_in_last),
    .part_in_valid(part_in_valid), .part_in_ready(part_in_ready),
    .part_in_data(part_in_data), .part_in_last(part_in_last),
    .field_out_valid(field_out_valid), .field_out_ready(field_out_ready),
    .field_out_data(field_out_data), .field_out_last(field_out_last),
    .field_out_error(field_out_error),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  logic [131:0] beats [4096];
  logic [99:0]  particles [1024];
  logic [123:0] expected [1024];
  int beat_count = 0;
  int particle_count = 0;
  int cycle = 0;
  int errors = 0;
  int received = 0;
  int transfers = 0;
  int transfer_time [$];
  int max_latency = 0;
  int first_latency = -1;

  // case files, cut to the first BRICKS bricks
  initial begin
    int bricks_seen;
    string root;
    root = {"tests/cases/", CASE, "/"};
    for (int n = 0; n < 4096; n++) beats[n] = 'x;
    for (int n = 0; n < 1024; n++) particles[n] = 'x;
    $readmemh({root, "bricks.hex"}, beats);
    $readmemh({root, "particles.hex"}, particles);
    $readmemh({root, "expected.hex"}, expected);
    beat_count = BRICKS * 484;
    bricks_seen = 0;
    while (bricks_seen < BRICKS && particles[particle_count] !== 'x) begin
      if (particles[particle_count][96]) bricks_seen++;
      particle_count++;
    end
  end

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (part_in_valid && part_in_ready) begin
      transfer_time.push_back(cycle);
      transfers++;
    end
    if (field_out_valid && field_out_ready) begin
      if ({field_out_error, field_out_last, field_out_data} != expected[received][121:0]) begin
        fail($sformatf("record %0d is %h, expected %h", received, {field_out_error, field_out_last, field_out_data}, expected[received][121:0]));
      end
      received++;
    end
  end

  // latency: transfer to the first presentation of the particle's record
  int presented = 0;
  logic valid_before = 1'b0;

  always @(posedge clk) begin
    valid_before <= field_out_valid;
    if (field_out_valid && !valid_before && presented == received && presented < transfers) begin
      automatic int latency = cycle - transfer_time[presented];
      if (first_latency < 0) first_latency = latency;
      if (latency > max_latency) max_latency = latency;
      presented++;
    end
  end

  // sink: SINK 1 holds ready high, SINK 0 raises it only after a valid
  logic transferred = 1'b0;

  always @(posedge clk) begin
    transferred <= field_out_valid & field_out_ready;
  end

  always @(negedge clk) begin
    if (SINK == 1) begin
      field_out_ready <= 1'b1;
    end else if (transferred) begin
      field_out_ready <= 1'b0;
    end else if (!field_out_ready) begin
      field_out_ready <= field_out_valid;
    end
  end

  // brick source
  initial begin
    @(posedge rst_n);
    for (int n = 0; n < beat_count; n++) begin
      @(negedge clk);
      brick_in_valid = 1'b1;
      brick_in_data = beats[n][127:0];
      brick_in_last = beats[n][128];
      @(posedge clk);
      while (!brick_in_ready) @(posedge clk);
    end
    @(negedge clk);
    brick_in_valid = 1'b0;
  end

  // particle source, valid held until each transfer
  initial begin
    @(posedge rst_n);
    for (int n = 0; n < particle_count; n++) begin
      @(negedge clk);
      part_in_valid = 1'b1;
      part_in_data = particles[n][95:0];
      part_in_last = particles[n][96];
      @(posedge clk);
      while (!part_in_ready) @(posedge clk);
    end
    @(negedge clk);
    part_in_valid = 1'b0;
  end

  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    fork
      begin
        @(posedge axi_clk);
        while (!s_axi_awready) @(posedge axi_clk);
        #1 s_axi_awvalid = 1'b0;
      end
      begin
        @(posedge axi_clk);
        while (!s_axi_wready) @(posedge axi_clk);
        #1 s_axi_wvalid = 1'b0;
      end
    join
    @(posedge axi_clk);
    while (!s_axi_bvalid) @(posedge axi_clk);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    @(posedge axi_clk);
    while (!s_axi_arready) @(posedge axi_clk);
    #1 s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(posedge axi_clk);
    data = s_axi_rdata;
  endtask

  initial begin
    logic [31:0] value;
    repeat (10) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);
    axi_write(8'h00, 32'h1);
    fork
      begin
        while (received < particle_count) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail("timeout");
      end
    join_any
    repeat (20) @(posedge clk);
    axi_read(8'h0c, value);
    if (value != 32'(particle_count)) fail($sformatf("PARTICLES reads %0d", value));
    axi_read(8'h10, value);
    if (value != 32'(particle_count)) fail($sformatf("FIELDS reads %0d", value));
    axi_read(8'h18, value);
    if (value != 32'(BRICKS)) fail($sformatf("BRICKS reads %0d", value));
    axi_read(8'h08, value);
    $display("STATUS %h", value);
    $display("tb_smoke %s LANES=%0d SINK=%0d: %0d bricks, %0d particles, %0d records, first latency %0d, max latency %0d, interval first %0d, overall %0d cycles over %0d particles, %0d errors",
      CASE, LANES, SINK, BRICKS, particle_count, received, first_latency, max_latency,
      transfer_time.size() > 1 ? transfer_time[1] - transfer_time[0] : 0,
      transfer_time[transfer_time.size() - 1] - transfer_time[0], transfer_time.size() - 1, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
