// Stand-in for the field rounding: acc / 16 rounded half to even, saturated to 32 bits
module fgu_field_round (
  input  logic [43:0] acc,
  output logic [31:0] field
);

  logic [40:0] rounded;
  logic        round_up;

  assign round_up = acc[3] & ((acc[2:0] != 3'b000) | acc[4]);
  assign rounded = {acc[43], acc[43:4]} + {40'd0, round_up};

  always_comb begin
    if (rounded[40:31] != {10{rounded[40]}}) begin
      field = rounded[40] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      field = rounded[31:0];
    end
  end

endmodule
