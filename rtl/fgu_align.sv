// Column alignment: eight potentials from the four banks, six kept
module fgu_align (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [191:0] bank_data,
  input  logic [1:0]   rotate,
  input  logic         odd,
  input  logic         kill,
  input  logic         valid,
  output logic [143:0] phi
);

  // Rotate banks
  // Bank p0 mod 4 comes first, so the eight potentials run from z = 2*p0 up.
  logic [191:0] rotated;

  always_comb begin
    case (rotate)
      2'd0:    rotated = bank_data;
      2'd1:    rotated = {bank_data[47:0], bank_data[191:48]};
      2'd2:    rotated = {bank_data[95:0], bank_data[191:96]};
      default: rotated = {bank_data[143:0], bank_data[191:144]};
    endcase
  end

  // Select six
  logic [143:0] column;

  always_comb begin
    column = odd ? rotated[167:24] : rotated[143:0];
    if (kill) begin
      column = '0;
    end
  end

  // Aligned register
  logic clk_align;

  fgu_clock_gate u_cg_align (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (clk_align)
  );

  always_ff @(posedge clk_align) begin
    phi <= column;
  end

endmodule
