// Accumulator to field: round half to even by 4 bits, saturate to 32 bits
module fgu_field_round (
  input  logic [43:0] acc,
  output logic [31:0] field
);

  // one bit more than the quotient, so the increment cannot wrap at the top
  logic [40:0] quotient;
  logic        round_up;
  logic [40:0] rounded;

  assign quotient = {acc[43], acc[43:4]};
  assign round_up = acc[3] & (acc[4] | (acc[2:0] != '0));
  fgu_prefix_adder #(.WIDTH(41)) u_increment (
    .in_a     (quotient),
    .in_b     ('0),
    .carry_in (round_up),
    .sum      (rounded)
  );

  fgu_saturate #(.IN_BITS(41), .OUT_BITS(32)) u_saturate (
    .value     (rounded),
    .saturated (field)
  );

endmodule
