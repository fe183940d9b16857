// Carry-save product that already holds the rounding half: add, then round half to even by 12 bits
module fgu_weight_round (
  input  logic [51:0] rows,
  output logic [13:0] quotient
);

  logic [25:0] total;
  logic        tie;

  fgu_prefix_adder #(.WIDTH(26)) u_adder (
    .in_a     (rows[25:0]),
    .in_b     (rows[51:26]),
    .carry_in (1'b0),
    .sum      (total)
  );

  // the low bits are zero after adding the half only on an exact tie
  assign tie = total[11:0] == '0;
  assign quotient = {total[25:13], total[12] & ~tie};

endmodule
