// Radix-4 Booth partial products of two unsigned operands. Each multiplier digit in -2..2 selects
// zero, the multiplicand or twice it, inverted for a negative digit. The +1 that completes a negation
// goes into a free low bit of the next row, and each row's sign extension is replaced by its inverted
// sign bit plus one shared constant row, so the rows add up to the exact product modulo 2^PRODUCT_BITS.
module fgu_spline_booth_rows #(
  parameter int MULTIPLICAND_BITS = 20,
  parameter int MULTIPLIER_BITS = 20,
  parameter int PRODUCT_BITS = 40,
  localparam int DIGITS = MULTIPLIER_BITS / 2 + 1,
  localparam int ROWS = DIGITS + 1
) (
  input  logic [MULTIPLICAND_BITS-1:0]  multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]    multiplier,
  output logic [ROWS*PRODUCT_BITS-1:0]  rows
);

  // Sum of the sign weights that the inverted sign bits stand in for
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] total;
    logic [PRODUCT_BITS-1:0] one;
    total = '0;
    one = 1;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (one << (MULTIPLICAND_BITS + 1 + 2 * i));
    end
    return total;
  endfunction

  // Two zero bits on top keep the last digit non-negative
  logic [MULTIPLIER_BITS+2:0] extended;
  assign extended = {2'b00, multiplier, 1'b0};

  logic [DIGITS-1:0] negative;

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic one;
    logic two;
    logic [MULTIPLICAND_BITS:0] magnitude;
    logic [MULTIPLICAND_BITS+1:0] field;
    logic [PRODUCT_BITS-1:0] row;

    // Digit decode
    assign negative[i] = extended[2*i+2];
    assign one = extended[2*i+1] ^ extended[2*i];
    assign two = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);

    // Selected multiple, inverted when negative
    assign magnitude = ({(MULTIPLICAND_BITS + 1){one}} & {1'b0, multiplicand}) | ({(MULTIPLICAND_BITS + 1){two}} & {multiplicand, 1'b0});
    assign field = {~negative[i], magnitude ^ {(MULTIPLICAND_BITS + 1){negative[i]}}};

    if (i == 0) begin : first
      assign row = PRODUCT_BITS'(field);
    end else begin : later
      assign row = (PRODUCT_BITS'(field) << (2 * i)) | (PRODUCT_BITS'(negative[i-1]) << (2 * i - 2));
    end

    assign rows[i*PRODUCT_BITS +: PRODUCT_BITS] = row;
  end

  assign rows[DIGITS*PRODUCT_BITS +: PRODUCT_BITS] = sign_constant();

endmodule
