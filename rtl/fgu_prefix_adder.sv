// Kogge-Stone carry-propagate adder with a carry input
module fgu_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] carry;

  // Every prefix level is kept as its own wire. A flattened synthesis otherwise
  // folds the tree back into a chain close to a ripple adder.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_propagate;

  assign propagate_bit = in_a ^ in_b;
  assign generate_bit = in_a & in_b;

  // the carry input joins the group of bit 0
  always_comb begin
    group_generate[0] = generate_bit;
    group_propagate[0] = propagate_bit;
    group_generate[0][0] = generate_bit[0] | (propagate_bit[0] & carry_in);
  end

  // prefix levels, span doubling each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_combine
        assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][i-(1<<l)]);
      end
      else begin : g_keep
        assign group_generate[l+1][i] = group_generate[l][i];
      end

      // A group that reaches bit 0 needs no propagate any more.
      if (i >= (2 << l)) begin : g_propagate
        assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][i-(1<<l)];
      end
      else begin : g_done
        assign group_propagate[l+1][i] = 1'b0;
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate_bit ^ carry;

endmodule
