// Radix-4 Booth digits of a 13-bit signed multiplier
module fgu_booth_encoder (
  input  logic [12:0] multiplier,
  output logic [6:0]  one,
  output logic [6:0]  two,
  output logic [6:0]  negative
);

  // multiplier with its sign repeated above and a zero below
  logic [14:0] extended;

  assign extended = {multiplier[12], multiplier, 1'b0};

  // digit j from bits 2j+1, 2j and 2j-1
  for (genvar j = 0; j < 7; j++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = extended[2*j];
    assign middle = extended[2*j+1];
    assign high = extended[2*j+2];

    assign one[j] = middle ^ low;
    assign two[j] = (high & ~middle & ~low) | (~high & middle & low);

    // The digit 111 is a zero and gets no negation, so its row is all zeros.
    assign negative[j] = high & ~(middle & low);
  end

endmodule
