// Ping-pong potential buffer
//
// Two halves of four 256x64 banks. A macro takes the loader's write when its
// half is written in that bank and the sequencer's read otherwise, which is
// safe because one half is never read and written in the same cycle. The read
// word of the half read in the previous cycle is captured per bank, 48 bits each.
module fgu_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   wr_en,
  input  logic         wr_half,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic [3:0]   rd_en,
  input  logic         rd_half,
  input  logic [31:0]  rd_addr,
  output logic [191:0] bank_data
);

  // Macro pins
  // Every pin is a flop output through one gate and a mux at most, because
  // the early SRAM clock leaves little room before the 50 ps setup.
  logic [1:0][3:0]       macro_ce;
  logic [1:0][3:0]       macro_we;
  logic [1:0][3:0][7:0]  macro_addr;
  logic [1:0][3:0][63:0] macro_rdata;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    for (genvar b = 0; b < 4; b++) begin : gen_bank
      logic write_here;
      logic read_here;

      assign write_here = wr_en[b] & (wr_half == 1'(h));
      assign read_here = rd_en[b] & (rd_half == 1'(h));
      assign macro_we[h][b] = write_here;
      assign macro_ce[h][b] = write_here | read_here;
      assign macro_addr[h][b] = write_here ? wr_addr : rd_addr[8*b +: 8];
    end
  end

  // Half 0
  fgu_sram u_half0_bank0 (
    .clk   (clk),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (wr_data[63:0]),
    .rdata (macro_rdata[0][0])
  );

  fgu_sram u_half0_bank1 (
    .clk   (clk),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (wr_data[127:64]),
    .rdata (macro_rdata[0][1])
  );

  fgu_sram u_half0_bank2 (
    .clk   (clk),
    .ce    (macro_ce[0][2]),
    .we    (macro_we[0][2]),
    .addr  (macro_addr[0][2]),
    .wdata (wr_data[191:128]),
    .rdata (macro_rdata[0][2])
  );

  fgu_sram u_half0_bank3 (
    .clk   (clk),
    .ce    (macro_ce[0][3]),
    .we    (macro_we[0][3]),
    .addr  (macro_addr[0][3]),
    .wdata (wr_data[255:192]),
    .rdata (macro_rdata[0][3])
  );

  // Half 1
  fgu_sram u_half1_bank0 (
    .clk   (clk),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (wr_data[63:0]),
    .rdata (macro_rdata[1][0])
  );

  fgu_sram u_half1_bank1 (
    .clk   (clk),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (wr_data[127:64]),
    .rdata (macro_rdata[1][1])
  );

  fgu_sram u_half1_bank2 (
    .clk   (clk),
    .ce    (macro_ce[1][2]),
    .we    (macro_we[1][2]),
    .addr  (macro_addr[1][2]),
    .wdata (wr_data[191:128]),
    .rdata (macro_rdata[1][2])
  );

  fgu_sram u_half1_bank3 (
    .clk   (clk),
    .ce    (macro_ce[1][3]),
    .we    (macro_we[1][3]),
    .addr  (macro_addr[1][3]),
    .wdata (wr_data[255:192]),
    .rdata (macro_rdata[1][3])
  );

  // Read cycle state
  logic       half_read;
  logic [3:0] bank_read;

  always_ff @(posedge clk) begin
    half_read <= rd_half;
    bank_read <= rd_en;
  end

  // Bank capture
  // A bank that was not read keeps its old word, which align never selects.
  for (genvar b = 0; b < 4; b++) begin : gen_capture
    logic        clk_capture;
    logic [47:0] capture;

    fgu_clock_gate u_cg_capture (
      .clk         (clk),
      .enable      (bank_read[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      capture <= half_read ? macro_rdata[1][b][47:0] : macro_rdata[0][b][47:0];
    end

    assign bank_data[48*b +: 48] = capture;
  end

endmodule
