// Accumulators against a behavioral sum over random particles
module tb_fgu_xy_stage;

  import fgu_pkg::*;

  logic        clk;
  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [12:0] weight_x;
  logic [12:0] weight_y;
  logic [12:0] weight_z;
  logic [23:0] sum_w;
  logic [23:0] sum_d;
  logic        done;
  logic [43:0] acc_x;
  logic [43:0] acc_y;
  logic [43:0] acc_z;

  fgu_xy_stage dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_last  (in_last),
    .weight_x (weight_x),
    .weight_y (weight_y),
    .weight_z (weight_z),
    .sum_w    (sum_w),
    .sum_d    (sum_d),
    .done     (done),
    .acc_x    (acc_x),
    .acc_y    (acc_y),
    .acc_z    (acc_z)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [131:0] expected_queue [$];
  longint       due_queue [$];
  logic [131:0] held;
  logic         holding;
  longint       cycle;
  int           passed;
  int           failed;

  // done exactly when due, sums held between dones
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      holding <= 1'b0;
    end
    else if (done !== 1'b0) begin
      if (done !== 1'b1 || due_queue.size() == 0 || due_queue[0] != cycle) begin
        failed++;
        $display("FAIL done %b at cycle %0d", done, cycle);
      end
      else begin
        logic [131:0] expected;
        expected = expected_queue.pop_front();
        void'(due_queue.pop_front());
        if ({acc_x, acc_y, acc_z} !== expected) begin
          failed++;
          if (failed < 10)
            $display("FAIL cycle %0d: got %011x %011x %011x expected %011x %011x %011x", cycle,
                     acc_x, acc_y, acc_z, expected[131:88], expected[87:44], expected[43:0]);
        end
        else begin
          passed++;
        end
        held <= expected;
        holding <= 1'b1;
      end
    end
    else begin
      if (due_queue.size() != 0 && due_queue[0] == cycle) begin
        failed++;
        $display("FAIL no done at cycle %0d", cycle);
        void'(due_queue.pop_front());
        void'(expected_queue.pop_front());
      end
      if (holding && {acc_x, acc_y, acc_z} !== held) begin
        failed++;
        $display("FAIL sums changed between dones at cycle %0d", cycle);
      end
    end
  end

  function automatic logic [12:0] random_weight();
    case ($urandom_range(0, 5))
      0: return 13'h0fff;
      1: return 13'h1000;
      2: return 13'(signed'($urandom_range(0, 4)) - 2);
      default: return 13'($urandom);
    endcase
  endfunction

  function automatic logic [23:0] random_sum();
    case ($urandom_range(0, 5))
      0: return 24'h7fffff;
      1: return 24'h800000;
      default: return 24'($urandom);
    endcase
  endfunction

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'($urandom);
    in_last = 1'($urandom);
    weight_x = 13'($urandom);
    sum_w = 24'($urandom);
  endtask

  // one particle of a few columns, with a gap of up to GAP cycles after each
  task automatic particle(int columns, int gap);
    longint total_x;
    longint total_y;
    longint total_z;
    total_x = 0;
    total_y = 0;
    total_z = 0;
    for (int c = 0; c < columns; c++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = c == 0;
      in_last = c == columns - 1;
      weight_x = random_weight();
      weight_y = random_weight();
      weight_z = random_weight();
      sum_w = random_sum();
      sum_d = random_sum();
      total_x += longint'(signed'(weight_x)) * longint'(signed'(sum_w));
      total_y += longint'(signed'(weight_y)) * longint'(signed'(sum_w));
      total_z += longint'(signed'(weight_z)) * longint'(signed'(sum_d));
      if (c == columns - 1) begin
        expected_queue.push_back({44'(total_x), 44'(total_y), 44'(total_z)});
        due_queue.push_back(cycle + XY_LATENCY);
      end
      repeat ($urandom_range(0, gap)) idle();
    end
  endtask

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    holding = 1'b0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    weight_x = '0;
    weight_y = '0;
    weight_z = '0;
    sum_w = '0;
    sum_d = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // full particles back to back, as at ten lanes
    for (int n = 0; n < 100; n++)
      particle(32, 0);

    // gaps between columns, as at five lanes and between particles
    for (int n = 0; n < 100; n++)
      particle($urandom_range(1, 40), 2);

    // reset in the middle of a particle drops it
    for (int c = 0; c < 10; c++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = c == 0;
      in_last = 1'b0;
    end
    @(negedge clk);
    in_valid = 1'b0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < 100; n++)
      particle($urandom_range(1, 40), 1);

    repeat (XY_LATENCY + 3) idle();
    if (due_queue.size() != 0) begin
      failed += due_queue.size();
      $display("FAIL %0d results missing", due_queue.size());
    end
    $display("fgu_xy_stage: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
