// Row of 4:2 compressors: four rows to a sum row and a carry row
module fgu_compressor_4to2 #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] parity;
  logic [WIDTH-2:0] side_out;
  logic [WIDTH-1:0] side_in;
  logic [WIDTH-2:0] carry_bit;

  // The side carry to the next bit depends on a, b and c only, so it never
  // ripples along the row and the sum is three XOR levels deep.
  assign parity = (in_a ^ in_b) ^ (in_c ^ in_d);
  assign side_out = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);
  assign side_in = {side_out, 1'b0};

  assign sum = parity ^ side_in;

  for (genvar i = 0; i < WIDTH - 1; i++) begin : g_carry
    assign carry_bit[i] = parity[i] ? side_in[i] : in_d[i];
  end

  assign carry = {carry_bit, 1'b0};

endmodule
