// Four-state reset check of parula_fgu: no control output is X or Z after reset
`timescale 1ps / 1fs

module parula_fgu_reset_tb;

  localparam real CLK_HALF = 470.588;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real ASSERT_AT = 100.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 15;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         brick_in_valid;
  logic         brick_in_ready;
  logic [127:0] brick_in_data;
  logic         brick_in_last;

  logic         part_in_valid;
  logic         part_in_ready;
  logic [95:0]  part_in_data;
  logic         part_in_last;

  logic         field_out_valid;
  logic         field_out_ready;
  logic [119:0] field_out_data;
  logic         field_out_last;
  logic         field_out_error;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  parula_fgu dut (.*);

  // idle inputs
  initial begin
    brick_in_valid = 1'b0;
    brick_in_data = '0;
    brick_in_last = 1'b0;
    part_in_valid = 1'b0;
    part_in_data = '0;
    part_in_last = 1'b0;
    field_out_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Both clocks toggle from their own delays, so their rising edges fall in the same
  // time step without a race between the domains.
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(CLK_HALF);
    axi_clk = 1'b1;
    forever #(CLK_PERIOD) axi_clk = ~axi_clk;
  end

  // resets at their minimum lengths
  realtime core_release;
  realtime axi_release;

  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release = ASSERT_AT + CORE_RESET_CYCLES * CLK_PERIOD;
    axi_release = ASSERT_AT + AXI_RESET_CYCLES * 2.0 * CLK_PERIOD;
    #(ASSERT_AT);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(core_release - ASSERT_AT);
    rst_n = 1'b1;
    #(axi_release - core_release);
    axi_rst_n = 1'b1;
  end

  // output table
  string   names [OUTPUTS];
  logic    unknown [OUTPUTS];
  logic    checked [OUTPUTS];
  int      failures [OUTPUTS];
  realtime first_failure [OUTPUTS];

  initial begin
    names[0] = "brick_in_ready";
    names[1] = "part_in_ready";
    names[2] = "field_out_valid";
    names[3] = "field_out_last";
    names[4] = "field_out_error";
    names[5] = "s_axi_awready";
    names[6] = "s_axi_wready";
    names[7] = "s_axi_bvalid";
    names[8] = "s_axi_bresp";
    names[9] = "s_axi_arready";
    names[10] = "s_axi_rvalid";
    names[11] = "s_axi_rresp";
    names[12] = "scan_out";
    names[13] = "field_out_data";
    names[14] = "s_axi_rdata";
    for (int index = 0; index < OUTPUTS; index++) begin
      failures[index] = 0;
    end
  end

  // Core outputs are judged from the release of rst_n, AXI outputs from the release
  // of axi_rst_n, scan_out from the first release.
  always_comb begin
    unknown[0] = $isunknown(brick_in_ready);
    unknown[1] = $isunknown(part_in_ready);
    unknown[2] = $isunknown(field_out_valid);
    unknown[3] = $isunknown(field_out_last);
    unknown[4] = $isunknown(field_out_error);
    unknown[5] = $isunknown(s_axi_awready);
    unknown[6] = $isunknown(s_axi_wready);
    unknown[7] = $isunknown(s_axi_bvalid);
    unknown[8] = $isunknown(s_axi_bresp);
    unknown[9] = $isunknown(s_axi_arready);
    unknown[10] = $isunknown(s_axi_rvalid);
    unknown[11] = $isunknown(s_axi_rresp);
    unknown[12] = $isunknown(scan_out);
    unknown[13] = (field_out_valid === 1'b1) && $isunknown(field_out_data);
    unknown[14] = (s_axi_rvalid === 1'b1) && $isunknown(s_axi_rdata);
  end

  // sample mid-cycle
  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index >= 5 && index <= 11 || index == 14) begin
        checked[index] = $realtime > axi_release;
      end else begin
        checked[index] = $realtime > core_release;
      end
      if (checked[index] && unknown[index]) begin
        if (failures[index] == 0) begin
          first_failure[index] = $realtime;
        end
        failures[index] = failures[index] + 1;
      end
    end
  end

  // verdict
  initial begin
    int failed;
    failed = 0;
    #(axi_release + CHECK_CYCLES * CLK_PERIOD);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (failures[index] == 0) begin
        $display("PASS %s", names[index]);
      end else begin
        $display("FAIL %s unknown in %0d samples, first at %0.3f ns", names[index], failures[index], first_failure[index] / 1000.0);
        failed = failed + 1;
      end
    end
    $display("RESET CHECK %0d passed, %0d failed", OUTPUTS - failed, failed);
    $finish;
  end

endmodule
