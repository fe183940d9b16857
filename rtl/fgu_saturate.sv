// Signed saturation from IN_BITS to OUT_BITS
module fgu_saturate #(
  parameter int IN_BITS = 28,
  parameter int OUT_BITS = 24
) (
  input  logic [IN_BITS-1:0]  value,
  output logic [OUT_BITS-1:0] saturated
);

  logic [IN_BITS-OUT_BITS:0] top;
  logic                      in_range;

  // in range when every bit above the output sign equals it
  assign top = value[IN_BITS-1:OUT_BITS-1];
  assign in_range = (top == '0) || (top == '1);

  always_comb begin
    if (in_range)
      saturated = value[OUT_BITS-1:0];
    else
      saturated = {value[IN_BITS-1], {(OUT_BITS-1){~value[IN_BITS-1]}}};
  end

endmodule
