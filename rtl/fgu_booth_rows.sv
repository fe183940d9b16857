// Radix-4 Booth partial product rows of one product, placed at their weights
module fgu_booth_rows #(
  parameter int MULTIPLICAND_BITS = 24,
  parameter int WIDTH = 40
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [6:0]                   one,
  input  logic [6:0]                   two,
  input  logic [6:0]                   negative,
  output logic [7*WIDTH-1:0]           rows
);

  localparam int ROW_BITS = MULTIPLICAND_BITS + 1;

  // bit k+1 holds bit k of the sign-extended multiplicand, bit 0 is zero
  logic [ROW_BITS:0] extended;

  assign extended = {multiplicand[MULTIPLICAND_BITS-1], multiplicand, 1'b0};

  for (genvar j = 0; j < 7; j++) begin : g_row
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] signed_row;

    for (genvar k = 0; k < ROW_BITS; k++) begin : g_bit
      assign selected[k] = (one[j] & extended[k+1]) | (two[j] & extended[k]);
    end

    // Negative digits take the complement here; the +1 is added by the caller.
    // The sign bit is inverted so that the sign extension becomes one constant
    // per product, as in the usual Booth array.
    assign signed_row = selected ^ {ROW_BITS{negative[j]}};

    assign rows[j*WIDTH +: WIDTH] = WIDTH'({~signed_row[ROW_BITS-1], signed_row[ROW_BITS-2:0]}) << (2 * j);
  end

endmodule
