// Reset synchronizer: asynchronous assertion, release after two clock edges
module fgu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  assign reset = ~second_n;

endmodule
