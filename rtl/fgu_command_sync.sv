// Command toggle from axi_clk into clk, one clear pulse per toggle
module fgu_command_sync (
  input  logic clk,
  input  logic rst,
  input  logic axi_rst,
  input  logic clear_toggle,
  output logic clear
);

  // Either reset clears this end as well as the source toggle, so a reset of
  // one domain alone never leaves the pair unequal and never makes a pulse.
  // The clocks are related, so clear_toggle is sampled over a timed path.
  logic pair_reset;
  logic toggle_sampled;
  logic toggle_seen;

  assign pair_reset = rst | axi_rst;

  always_ff @(posedge clk) begin
    if (pair_reset) begin
      toggle_sampled <= 1'b0;
      toggle_seen <= 1'b0;
      clear <= 1'b0;
    end else begin
      toggle_sampled <= clear_toggle;
      toggle_seen <= toggle_sampled;
      clear <= toggle_sampled ^ toggle_seen;
    end
  end

endmodule
