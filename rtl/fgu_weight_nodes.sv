// Weight taps around footprint index m: Wfull(m), U(m-1) and U(m+1), with U = W / 2
module fgu_weight_nodes (
  input  logic [51:0] taps,
  input  logic [2:0]  index,
  output logic [12:0] weight,
  output logic [12:0] lower,
  output logic [12:0] upper
);

  // Wfull(m) = W(m-1) for m in 1 to 4, U(m-1) = W(m-2) / 2, U(m+1) = W(m) / 2
  always_comb begin
    weight = '0;
    lower = '0;
    upper = '0;
    for (int k = 0; k < 4; k++) begin
      if (index == 3'(k + 1))
        weight = taps[13*k +: 13];
      if (index == 3'(k + 2))
        lower = {taps[13*k+12], taps[13*k+1 +: 12]};
      if (index == 3'(k))
        upper = {taps[13*k+12], taps[13*k+1 +: 12]};
    end
  end

endmodule
