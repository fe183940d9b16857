// Product of seven radix-4 Booth digits and a signed multiplicand as two carry-save
// rows. The seven partial product rows, the negation bits and one constant go
// through a single counter tree. The constant holds the sign extension of every row
// plus ADDEND, which must have no bit at an even position below 14 because it shares
// a row with the negation bits. Digits are {negative, two, one}, seven bits each.
module fgu_booth_digit_product #(
  parameter int          MULTIPLICAND_BITS = 24,
  parameter int          WIDTH = 37,
  parameter logic [63:0] ADDEND = 64'd0
) (
  input  logic [20:0]                  digits,
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  output logic [2*WIDTH-1:0]           rows
);

  // minus the inverted sign bits of the seven rows, plus the addend
  function automatic logic [WIDTH-1:0] row_constant();
    logic [63:0] signs;
    signs = '0;
    for (int j = 0; j < 7; j++)
      signs = signs + (64'd1 << (MULTIPLICAND_BITS + 2 * j));
    return WIDTH'(ADDEND - signs);
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = row_constant();

  logic [6:0]         one;
  logic [6:0]         two;
  logic [6:0]         negative;
  logic [7*WIDTH-1:0] partial;
  logic [WIDTH-1:0]   correction;

  assign one = digits[6:0];
  assign two = digits[13:7];
  assign negative = digits[20:14];

  fgu_booth_rows #(
    .MULTIPLICAND_BITS (MULTIPLICAND_BITS),
    .WIDTH             (WIDTH)
  ) u_rows (
    .multiplicand (multiplicand),
    .one          (one),
    .two          (two),
    .negative     (negative),
    .rows         (partial)
  );

  // negation bit of row j at bit 2j, beside the constant
  always_comb begin
    correction = CONSTANT;
    for (int j = 0; j < 7; j++)
      correction[2*j] = negative[j];
  end

  fgu_carry_save_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (8),
    .OUT_ROWS (2)
  ) u_tree (
    .rows_in  ({correction, partial}),
    .rows_out (rows)
  );

endmodule
