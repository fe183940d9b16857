// Row of 3:2 counters: three rows to a sum row and a carry row
module fgu_compressor_3to2 #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = in_a ^ in_b ^ in_c;
  assign majority = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);

  // carries move up one bit, the top one drops out of the modular sum
  assign carry = {majority, 1'b0};

endmodule
