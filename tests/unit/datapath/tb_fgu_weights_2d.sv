// 2-D weights against the model vectors and against behavioral products
module tb_fgu_weights_2d;

  import fgu_pkg::*;

  logic         clk;
  logic [2:0]   col_i;
  logic [2:0]   col_j;
  logic         slot;
  logic [103:0] wx;
  logic [155:0] dx;
  logic [103:0] wy;
  logic [155:0] dy;
  logic [12:0]  weight_x;
  logic [12:0]  weight_y;
  logic [12:0]  weight_z;

  fgu_weights_2d dut (
    .clk      (clk),
    .col_i    (col_i),
    .col_j    (col_j),
    .slot     (slot),
    .wx       (wx),
    .dx       (dx),
    .wy       (wy),
    .dy       (dy),
    .weight_x (weight_x),
    .weight_y (weight_y),
    .weight_z (weight_z)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint remainder;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int bits);
    if (value > (64'sd1 <<< (bits - 1)) - 1)
      return (64'sd1 <<< (bits - 1)) - 1;
    if (value < -(64'sd1 <<< (bits - 1)))
      return -(64'sd1 <<< (bits - 1));
    return value;
  endfunction

  function automatic longint tap(logic [77:0] bus, int index);
    return longint'(signed'(13'(bus >> (13 * index))));
  endfunction

  // six-entry weight form, and the spline weight U = W / 2 with U(-1) = U(6) = 0
  function automatic longint full_weight(logic [51:0] taps, int index);
    if (index < 1 || index > 4)
      return 0;
    return tap(78'(taps), index - 1);
  endfunction

  function automatic longint spline_weight(logic [51:0] taps, int index);
    return full_weight(taps, index) >>> 1;
  endfunction

  function automatic logic [38:0] weights(logic [51:0] taps_wx, logic [51:0] taps_wy, int i, int j);
    logic [12:0] gx;
    logic [12:0] gy;
    logic [12:0] gz;
    gx = 13'(saturate(rhe(spline_weight(taps_wx, i + 1) * full_weight(taps_wy, j), 12)
                      - rhe(spline_weight(taps_wx, i - 1) * full_weight(taps_wy, j), 12), 13));
    gy = 13'(saturate(rhe(full_weight(taps_wx, i) * spline_weight(taps_wy, j + 1), 12)
                      - rhe(full_weight(taps_wx, i) * spline_weight(taps_wy, j - 1), 12), 13));
    gz = 13'(saturate(rhe(full_weight(taps_wx, i) * full_weight(taps_wy, j), 12), 13));
    return {gx, gy, gz};
  endfunction

  logic [38:0] expected_queue [$];
  longint      due_queue [$];
  longint      cycle;
  int          passed;
  int          failed;
  int          file_mismatch;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (due_queue.size() != 0 && due_queue[0] == cycle) begin
      logic [38:0] expected;
      expected = expected_queue.pop_front();
      void'(due_queue.pop_front());
      if ({weight_x, weight_y, weight_z} !== expected) begin
        failed++;
        if (failed < 10)
          $display("FAIL cycle %0d: got %04x %04x %04x expected %04x %04x %04x", cycle,
                   weight_x, weight_y, weight_z, expected[38:26], expected[25:13], expected[12:0]);
      end
      else begin
        passed++;
      end
    end
  end

  // one column; the other slot gets unrelated taps
  task automatic apply(logic [51:0] taps_wx, logic [77:0] taps_dx, logic [51:0] taps_wy,
                       logic [77:0] taps_dy, int i, int j, logic [38:0] expected);
    logic column_slot;
    column_slot = 1'($urandom);
    @(negedge clk);
    slot = column_slot;
    col_i = 3'(i);
    col_j = 3'(j);
    wx = {$urandom, $urandom, $urandom, $urandom};
    dx = {$urandom, $urandom, $urandom, $urandom, $urandom};
    wy = {$urandom, $urandom, $urandom, $urandom};
    dy = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (column_slot) begin
      wx[103:52] = taps_wx;
      dx[155:78] = taps_dx;
      wy[103:52] = taps_wy;
      dy[155:78] = taps_dy;
    end
    else begin
      wx[51:0] = taps_wx;
      dx[77:0] = taps_dx;
      wy[51:0] = taps_wy;
      dy[77:0] = taps_dy;
    end
    expected_queue.push_back(expected);
    due_queue.push_back(cycle + W2_LATENCY);
  endtask

  function automatic logic [12:0] random_tap();
    case ($urandom_range(0, 6))
      0: return 13'h0fff;
      1: return 13'h1000;
      2: return 13'h1001;
      3: return 13'(signed'($urandom_range(0, 6)) - 3);
      default: return 13'($urandom);
    endcase
  endfunction

  initial begin
    int handle;
    int count;
    string line;
    logic [307:0] word;

    cycle = 0;
    passed = 0;
    failed = 0;
    file_mismatch = 0;
    repeat (2) @(negedge clk);

    // model vectors
    handle = $fopen("tests/cases/units/weights2d.hex", "r");
    if (handle == 0) begin
      $display("FAIL cannot open tests/cases/units/weights2d.hex");
      $finish;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 77 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", word));
      if (weights(word[304:253], word[174:123], int'(word[44:42]), int'(word[41:39])) != word[38:0])
        file_mismatch++;
      apply(word[304:253], word[252:175], word[174:123], word[122:45],
            int'(word[44:42]), int'(word[41:39]), word[38:0]);
      count++;
    end
    $fclose(handle);
    $display("weights2d.hex: %0d vectors, %0d differ from the behavioral product", count, file_mismatch);
    failed += file_mismatch;

    // random taps and columns
    for (int n = 0; n < 20000; n++) begin
      logic [51:0] taps_wx;
      logic [77:0] taps_dx;
      logic [51:0] taps_wy;
      logic [77:0] taps_dy;
      int i;
      int j;
      for (int k = 0; k < 4; k++) begin
        taps_wx[13*k +: 13] = random_tap();
        taps_wy[13*k +: 13] = random_tap();
      end
      for (int m = 0; m < 6; m++) begin
        taps_dx[13*m +: 13] = random_tap();
        taps_dy[13*m +: 13] = random_tap();
      end
      i = $urandom_range(0, 5);
      j = $urandom_range(0, 5);
      apply(taps_wx, taps_dx, taps_wy, taps_dy, i, j, weights(taps_wx, taps_wy, i, j));
    end

    repeat (W2_LATENCY + 2) @(negedge clk);
    $display("fgu_weights_2d: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
