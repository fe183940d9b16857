// Floor division by three. The remainder of each upper part of the dividend is a suffix sum of
// its bits modulo 3 (even bits weigh 1, odd bits weigh 2), formed by a four-level prefix tree on
// one-hot residues. Each quotient bit then follows from the remainder above it and its own bit.
module fgu_spline_divide_three (
  input  logic [12:0]  dividend,
  output logic [11:0]  quotient
);

  // One-hot residues, bit n set for the value n
  function automatic logic [2:0] add_residue(logic [2:0] a, logic [2:0] b);
    return {(a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]),
            (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]),
            (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1])};
  endfunction

  logic [2:0] suffix [5][13];

  // Bit weights modulo 3
  for (genvar j = 0; j < 13; j++) begin : weight
    if (j % 2 == 0) begin : even
      assign suffix[0][j] = dividend[j] ? 3'b010 : 3'b001;
    end else begin : odd
      assign suffix[0][j] = dividend[j] ? 3'b100 : 3'b001;
    end
  end

  // Suffix sums over bits j and up
  for (genvar level = 0; level < 4; level++) begin : prefix
    for (genvar j = 0; j < 13; j++) begin : position
      if (j + (1 << level) < 13) begin : combine
        assign suffix[level+1][j] = add_residue(suffix[level][j], suffix[level][j + (1 << level)]);
      end else begin : keep
        assign suffix[level+1][j] = suffix[level][j];
      end
    end
  end

  // Remainder of dividend >> (i + 1), then the quotient bit
  for (genvar i = 0; i < 12; i++) begin : digit
    logic [2:0] remainder;
    if ((i + 1) % 2 == 0) begin : even
      assign remainder = suffix[4][i+1];
    end else begin : odd
      assign remainder = {suffix[4][i+1][1], suffix[4][i+1][2], suffix[4][i+1][0]};
    end
    assign quotient[i] = remainder[2] | (remainder[1] & dividend[i]);
  end

endmodule
