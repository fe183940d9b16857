// Product of a 13-bit multiplier and a signed multiplicand as two carry-save rows
module fgu_booth_product #(
  parameter int          MULTIPLICAND_BITS = 24,
  parameter int          WIDTH = 37,
  parameter logic [63:0] ADDEND = 64'd0
) (
  input  logic [12:0]                  multiplier,
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  output logic [2*WIDTH-1:0]           rows
);

  logic [20:0] digits;

  fgu_booth_encoder u_encoder (
    .multiplier (multiplier),
    .one        (digits[6:0]),
    .two        (digits[13:7]),
    .negative   (digits[20:14])
  );

  fgu_booth_digit_product #(
    .MULTIPLICAND_BITS (MULTIPLICAND_BITS),
    .WIDTH             (WIDTH),
    .ADDEND            (ADDEND)
  ) u_product (
    .digits       (digits),
    .multiplicand (multiplicand),
    .rows         (rows)
  );

endmodule
