// AXI4-Lite register file and the clear toggle into the core clock
`timescale 1ps / 1ps

module tb_axi_regs;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst = 1'b1;
  logic axi_rst = 1'b1;
  logic scan_en = 1'b0;

  always #470 clk = ~clk;
  always #940 axi_clk = ~axi_clk;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [7:0]  awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [7:0]  araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [5:0]  status = 6'b101101;
  logic [31:0] count_particles = 32'h1234_5678;
  logic [31:0] count_fields = 32'h9abc_def0;
  logic [31:0] count_range = 32'h0f1e_2d3c;
  logic [31:0] count_bricks = 32'h8000_0001;
  logic        enable;
  logic        clear_toggle;
  logic        clear;

  fgu_axi_regs #(.LANES(10)) u_regs (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_rst),
    .rst_sync_core   (rst),
    .scan_en         (scan_en),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_awaddr    (awaddr),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_bresp     (bresp),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_araddr    (araddr),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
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

  // Handshake monitor
  // Channel events are sampled at the rising edge and used by the drivers at
  // the falling edge. Never more than one write or read may be open.
  logic aw_hs = 1'b0;
  logic w_hs = 1'b0;
  logic b_hs = 1'b0;
  logic ar_hs = 1'b0;
  logic r_hs = 1'b0;
  int   aw_count = 0;
  int   w_count = 0;
  int   b_count = 0;
  int   ar_count = 0;
  int   r_count = 0;
  int   errors = 0;
  int   clears = 0;

  always @(posedge axi_clk) begin
    aw_hs = awvalid & awready;
    w_hs = wvalid & wready;
    b_hs = bvalid & bready;
    ar_hs = arvalid & arready;
    r_hs = rvalid & rready;
    if (axi_rst && (aw_hs || w_hs || ar_hs)) begin
      $display("ERROR: transfer accepted in AXI reset");
      errors++;
    end
    aw_count += int'(aw_hs);
    w_count += int'(w_hs);
    b_count += int'(b_hs);
    ar_count += int'(ar_hs);
    r_count += int'(r_hs);
    if (aw_count - b_count > 1 || w_count - b_count > 1 || ar_count - r_count > 1) begin
      $display("ERROR: more than one transaction open");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!rst && !axi_rst) begin
      clears += int'(clear);
    end else if (clear) begin
      $display("ERROR: clear pulse in reset");
      errors++;
    end
  end

  logic [1:0]  bresp_seen;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;

  // Master tasks, driven at the falling edge of axi_clk
  task automatic address_phase(input logic [7:0] address, input int delay);
    repeat (delay) @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr = address;
    do @(negedge axi_clk); while (!aw_hs);
    awvalid = 1'b0;
    awaddr = 8'hxx;
  endtask

  task automatic data_phase(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge axi_clk);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do @(negedge axi_clk); while (!w_hs);
    wvalid = 1'b0;
    wdata = 32'hxxxx_xxxx;
    wstrb = 4'hx;
  endtask

  // order 0: address first, 1: data first, 2: together
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order, output logic [1:0] response);
    int address_delay;
    int data_delay;
    address_delay = (order == 1) ? 1 + $urandom % 4 : 0;
    data_delay = (order == 0) ? 1 + $urandom % 4 : 0;
    @(negedge axi_clk);
    fork
      address_phase(address, address_delay);
      data_phase(data, strobe, data_delay);
    join
    repeat ($urandom % 3) @(negedge axi_clk);
    bready = 1'b1;
    do @(negedge axi_clk); while (!b_hs);
    bready = 1'b0;
    response = bresp_seen;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr = address;
    do @(negedge axi_clk); while (!ar_hs);
    arvalid = 1'b0;
    araddr = 8'hxx;
    repeat ($urandom % 3) @(negedge axi_clk);
    rready = 1'b1;
    do @(negedge axi_clk); while (!r_hs);
    rready = 1'b0;
    data = rdata_seen;
    response = rresp_seen;
  endtask

  always @(posedge axi_clk) begin
    if (bvalid && bready) begin
      bresp_seen = bresp;
    end
    if (rvalid && rready) begin
      rdata_seen = rdata;
      rresp_seen = rresp;
    end
  end

  task automatic check_read(input logic [7:0] address, input logic [31:0] data, input logic [1:0] response);
    logic [31:0] value;
    logic [1:0]  got;
    axi_read(address, value, got);
    if (value !== data || got !== response) begin
      $display("ERROR: read %h gave %h resp %b, expected %h resp %b", address, value, got, data, response);
      errors++;
    end
  endtask

  task automatic check_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order, input logic [1:0] response);
    logic [1:0] got;
    axi_write(address, data, strobe, order, got);
    if (got !== response) begin
      $display("ERROR: write %h order %0d resp %b, expected %b", address, order, got, response);
      errors++;
    end
  endtask

  task automatic expect_enable(input logic value);
    if (enable !== value) begin
      $display("ERROR: enable %b, expected %b", enable, value);
      errors++;
    end
  endtask

  task automatic expect_clears(input int value);
    repeat (4) @(negedge axi_clk);
    if (clears != value) begin
      $display("ERROR: %0d clear pulses, expected %0d", clears, value);
      errors++;
    end
  endtask

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int seed;

  initial begin
    seed = 11;
    void'($urandom(seed));
    repeat (8) @(negedge axi_clk);
    rst = 1'b0;
    axi_rst = 1'b0;
    repeat (2) @(negedge axi_clk);

    // Reset values and every register
    expect_enable(1'b0);
    check_read(8'h00, 32'h0, OKAY);
    check_read(8'h04, 32'h0, OKAY);
    check_read(8'h08, 32'h0000_002d, OKAY);
    check_read(8'h0c, 32'h1234_5678, OKAY);
    check_read(8'h10, 32'h9abc_def0, OKAY);
    check_read(8'h14, 32'h0f1e_2d3c, OKAY);
    check_read(8'h18, 32'h8000_0001, OKAY);
    check_read(8'h1c, 32'h4647_000a, OKAY);

    // Inputs are read as they are at the time of the read
    status = 6'b010010;
    count_particles = 32'hffff_ffff;
    check_read(8'h08, 32'h0000_0012, OKAY);
    check_read(8'h0c, 32'hffff_ffff, OKAY);

    // CONTROL in all three channel orders, with strobes
    for (int order = 0; order < 3; order++) begin
      check_write(8'h00, 32'h0000_0001, 4'b0001, order, OKAY);
      expect_enable(1'b1);
      check_read(8'h00, 32'h1, OKAY);
      check_write(8'h00, 32'h0000_0000, 4'b1110, order, OKAY);
      expect_enable(1'b1);
      check_write(8'h00, 32'hffff_fffe, 4'b1111, order, OKAY);
      expect_enable(1'b0);
      check_read(8'h00, 32'h0, OKAY);
      check_write(8'h00, 32'hffff_ffff, 4'b0001, order, OKAY);
      check_read(8'h00, 32'h1, OKAY);
      check_write(8'h00, 32'h0000_0000, 4'b0000, order, OKAY);
      expect_enable(1'b1);
      check_write(8'h00, 32'h0000_0000, 4'b0001, order, OKAY);
      expect_enable(1'b0);
    end

    // COMMAND: one clear per write of bit 0 with its strobe
    for (int order = 0; order < 3; order++) begin
      check_write(8'h04, 32'h0000_0001, 4'b0001, order, OKAY);
    end
    expect_clears(3);
    check_write(8'h04, 32'h0000_0001, 4'b1110, 0, OKAY);
    check_write(8'h04, 32'hffff_fffe, 4'b1111, 1, OKAY);
    expect_clears(3);
    check_read(8'h04, 32'h0, OKAY);

    // Read-only registers: SLVERR and no effect
    check_write(8'h00, 32'h1, 4'b0001, 2, OKAY);
    for (int index = 2; index < 8; index++) begin
      check_write(8'(4 * index), 32'h0, 4'b1111, index % 3, SLVERR);
    end
    expect_enable(1'b1);
    check_read(8'h1c, 32'h4647_000a, OKAY);

    // Unmapped and misaligned addresses
    for (int address = 32; address < 256; address += 4) begin
      check_read(8'(address), 32'h0, SLVERR);
    end
    for (int address = 0; address < 32; address++) begin
      if (address % 4 != 0) begin
        check_read(8'(address), 32'h0, SLVERR);
      end
    end
    for (int address = 32; address < 256; address += 12) begin
      check_write(8'(address), 32'h0, 4'b1111, address % 3, SLVERR);
    end
    check_write(8'h01, 32'h0, 4'b1111, 0, SLVERR);
    check_write(8'h02, 32'h0, 4'b1111, 1, SLVERR);
    check_write(8'h03, 32'h0, 4'b1111, 2, SLVERR);
    check_write(8'h05, 32'hffff_ffff, 4'b1111, 0, SLVERR);
    check_write(8'h84, 32'hffff_ffff, 4'b1111, 1, SLVERR);
    check_write(8'h80, 32'h0, 4'b1111, 2, SLVERR);
    expect_enable(1'b1);
    expect_clears(3);

    // A second write waits for the first response
    @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr = 8'h00;
    wvalid = 1'b1;
    wdata = 32'h0;
    wstrb = 4'b0001;
    do @(negedge axi_clk); while (!(aw_hs && w_hs));
    awaddr = 8'h04;
    wdata = 32'h1;
    repeat (6) @(negedge axi_clk);
    if (aw_count != b_count + 1 || !bvalid) begin
      $display("ERROR: second write taken before the response");
      errors++;
    end
    bready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    while (!(aw_count == b_count + 1 && w_count == b_count + 1)) @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (3) @(negedge axi_clk);
    bready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    expect_enable(1'b0);
    expect_clears(4);

    // AXI reset alone: enable falls, both ends of the toggle clear, no pulse
    check_write(8'h00, 32'h1, 4'b0001, 0, OKAY);
    check_write(8'h04, 32'h1, 4'b0001, 0, OKAY);
    expect_clears(5);
    if (clear_toggle !== 1'b1) begin
      $display("ERROR: toggle expected high before the reset");
      errors++;
    end
    axi_rst = 1'b1;
    repeat (4) @(negedge axi_clk);
    axi_rst = 1'b0;
    @(negedge axi_clk);
    expect_enable(1'b0);
    if (clear_toggle !== 1'b0) begin
      $display("ERROR: toggle not cleared by the AXI reset");
      errors++;
    end
    // first access right after the reset
    check_read(8'h1c, 32'h4647_000a, OKAY);
    expect_clears(5);

    // Core reset alone: the toggle clears, enable stays, no pulse
    check_write(8'h00, 32'h1, 4'b0001, 1, OKAY);
    check_write(8'h04, 32'h1, 4'b0001, 1, OKAY);
    expect_clears(6);
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (clear_toggle !== 1'b0) begin
      $display("ERROR: toggle not cleared by the core reset");
      errors++;
    end
    expect_enable(1'b1);
    expect_clears(6);
    check_write(8'h04, 32'h1, 4'b0001, 2, OKAY);
    expect_clears(7);

    if (errors == 0) begin
      $display("PASS tb_axi_regs: %0d writes, %0d reads, %0d clear pulses", b_count, r_count, clears);
    end else begin
      $display("FAIL tb_axi_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL tb_axi_regs: timeout");
    $finish;
  end

endmodule
