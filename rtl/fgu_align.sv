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
  logic [3:0][47:0] bank_words;
  logic [7:0][23:0] potential;

  assign bank_words = bank_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      potential[2*k] = bank_words[2'(rotate + 2'(k))][23:0];
      potential[2*k+1] = bank_words[2'(rotate + 2'(k))][47:24];
    end
  end

  // Select six
  logic [5:0][23:0] column;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      column[m] = odd ? potential[m+1] : potential[m];
      if (kill) begin
        column[m] = '0;
      end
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
