// AXI4-Lite register file
//
// Address and data of a write are held in their own registers, taken in either
// order, and the write is carried out in the cycle after both are held, with the
// response raised at the same edge. A read is decoded in the cycle after its
// address is taken. Status and counters are clk-domain flops read directly, and
// the clear command leaves as a toggle whose flop a core reset also clears.
module fgu_axi_regs #(
  parameter int LANES = 10
) (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        rst_sync_core,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic [5:0]  status,
  input  logic [31:0] count_particles,
  input  logic [31:0] count_fields,
  input  logic [31:0] count_range,
  input  logic [31:0] count_bricks,
  output logic        enable,
  output logic        clear_toggle
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4647_0000 + 32'(LANES);

  localparam logic [2:0] REG_CONTROL = 3'd0;
  localparam logic [2:0] REG_COMMAND = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_PARTICLES = 3'd3;
  localparam logic [2:0] REG_FIELDS = 3'd4;
  localparam logic [2:0] REG_RANGE = 3'd5;
  localparam logic [2:0] REG_BRICKS = 3'd6;
  localparam logic [2:0] REG_ID = 3'd7;

  // Write channel state
  logic address_held;
  logic data_held;
  logic write_fire;
  logic address_take;
  logic data_take;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;

  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;
  assign write_fire = address_held & data_held;
  assign address_held_next = (address_held | address_take) & ~write_fire;
  assign data_held_next = (data_held | data_take) & ~write_fire;
  assign bvalid_next = (s_axi_bvalid & ~s_axi_bready) | write_fire;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_awready <= ~address_held_next & ~bvalid_next;
      s_axi_wready <= ~data_held_next & ~bvalid_next;
    end
  end

  // Write holding registers
  // They follow the pins while ready is high and hold from the transfer on,
  // so the gate enable is a flop output rather than a pin. Only bit 0 of byte 0
  // is writable anywhere in the map, so only that bit and its strobe are held.
  logic [7:0] write_address;
  logic       write_bit;
  logic       write_strobe;
  logic       clk_write_address;

  fgu_clock_gate u_cg_write_address (
    .clk         (axi_clk),
    .enable      (s_axi_awready),
    .test_enable (scan_en),
    .gated_clk   (clk_write_address)
  );

  always_ff @(posedge clk_write_address) begin
    write_address <= s_axi_awaddr;
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wready) begin
      write_bit <= s_axi_wdata[0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // Write decode
  logic       write_mapped;
  logic [2:0] write_index;
  logic       write_control;
  logic       write_command;

  assign write_index = write_address[4:2];
  assign write_mapped = (write_address[7:5] == 3'd0) & (write_address[1:0] == 2'd0);
  assign write_control = write_fire & write_mapped & (write_index == REG_CONTROL) & write_strobe;
  assign write_command = write_fire & write_mapped & (write_index == REG_COMMAND) & write_strobe & write_bit;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      if (write_mapped && (write_index == REG_CONTROL || write_index == REG_COMMAND)) begin
        s_axi_bresp <= RESP_OKAY;
      end else begin
        s_axi_bresp <= RESP_SLVERR;
      end
    end
  end

  // Control and command
  // The toggle flop is also cleared by a core reset, because the clk-domain
  // end of the pair is cleared by it too.
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= write_bit;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst || rst_sync_core) begin
      clear_toggle <= 1'b0;
    end else if (write_command) begin
      clear_toggle <= ~clear_toggle;
    end
  end

  // Read channel state
  logic read_held;
  logic read_take;
  logic read_held_next;
  logic rvalid_next;

  assign read_take = s_axi_arvalid & s_axi_arready;
  assign read_held_next = read_take;
  assign rvalid_next = (s_axi_rvalid & ~s_axi_rready) | read_held;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_held <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_held <= read_held_next;
      s_axi_rvalid <= rvalid_next;
      s_axi_arready <= ~read_held_next & ~rvalid_next;
    end
  end

  // Read address register
  logic [7:0] read_address;
  logic       clk_read_address;

  fgu_clock_gate u_cg_read_address (
    .clk         (axi_clk),
    .enable      (s_axi_arready),
    .test_enable (scan_en),
    .gated_clk   (clk_read_address)
  );

  always_ff @(posedge clk_read_address) begin
    read_address <= s_axi_araddr;
  end

  // Read decode
  logic        read_mapped;
  logic [31:0] read_value;

  assign read_mapped = (read_address[7:5] == 3'd0) & (read_address[1:0] == 2'd0);

  always_comb begin
    case (read_address[4:2])
      REG_CONTROL:   read_value = {31'b0, enable};
      REG_STATUS:    read_value = {26'b0, status};
      REG_PARTICLES: read_value = count_particles;
      REG_FIELDS:    read_value = count_fields;
      REG_RANGE:     read_value = count_range;
      REG_BRICKS:    read_value = count_bricks;
      REG_ID:        read_value = ID_VALUE;
      default:       read_value = 32'b0;
    endcase
    if (!read_mapped) begin
      read_value = 32'b0;
    end
  end

  // Read data register
  logic clk_read_data;

  fgu_clock_gate u_cg_read_data (
    .clk         (axi_clk),
    .enable      (read_held | axi_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_read_data)
  );

  always_ff @(posedge clk_read_data) begin
    if (axi_rst) begin
      s_axi_rdata <= 32'b0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_rresp <= RESP_OKAY;
    end else if (read_held) begin
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
