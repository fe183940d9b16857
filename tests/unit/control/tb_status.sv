// Status counters, sticky bits and the clear command
module tb_status;

  parameter int LANES = 10;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic        particle_started = 1'b0;
  logic        particle_killed = 1'b0;
  logic        delivered = 1'b0;
  logic        brick_done = 1'b0;
  logic        length_error = 1'b0;
  logic        sign_error = 1'b0;
  logic [5:0]  status;
  logic [31:0] count_particles;
  logic [31:0] count_fields;
  logic [31:0] count_range;
  logic [31:0] count_bricks;

  always #5 clk = ~clk;

  fgu_status u_status (
    .clk(clk), .rst(rst), .scan_en(1'b0), .clear(clear), .particle_started(particle_started),
    .particle_killed(particle_killed), .delivered(delivered), .brick_done(brick_done),
    .length_error(length_error), .sign_error(sign_error), .loaded(2'b10), .armed(1'b1),
    .busy(1'b0), .status(status), .count_particles(count_particles), .count_fields(count_fields),
    .count_range(count_range), .count_bricks(count_bricks)
  );

  int errors = 0;
  int model [4];
  logic length_model;
  logic sign_model;

  task automatic check(string where);
    if (count_particles != 32'(model[0]) || count_fields != 32'(model[1]) || count_range != 32'(model[2]) || count_bricks != 32'(model[3])) begin
      $display("ERROR %s: counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", where, count_particles, count_fields, count_range, count_bricks, model[0], model[1], model[2], model[3]);
      errors++;
    end
    if (status != {1'b0, 1'b1, 2'b10, sign_model, length_model}) begin
      $display("ERROR %s: status %b", where, status);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    model = '{0, 0, 0, 0};
    length_model = 1'b0;
    sign_model = 1'b0;
    check("after reset");
    for (int n = 0; n < 2000; n++) begin
      particle_started = 1'($urandom);
      particle_killed = particle_started & 1'($urandom);
      delivered = 1'($urandom);
      brick_done = $urandom_range(0, 7) == 0;
      length_error = $urandom_range(0, 50) == 0;
      sign_error = $urandom_range(0, 50) == 0;
      clear = $urandom_range(0, 200) == 0;
      @(negedge clk);
      if (clear) begin
        model = '{0, 0, 0, 0};
        length_model = 1'b0;
        sign_model = 1'b0;
      end else begin
        model[0] += int'(particle_started);
        model[1] += int'(delivered);
        model[2] += int'(particle_killed);
        model[3] += int'(brick_done);
        length_model |= length_error;
        sign_model |= sign_error;
      end
      check($sformatf("step %0d", n));
    end
    clear = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    model = '{0, 0, 0, 0};
    length_model = 1'b0;
    sign_model = 1'b0;
    check("after second reset");
    $display("tb_status: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
