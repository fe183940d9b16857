// Column sums against the model vectors and against a behavioral sum
module tb_fgu_z_stage;

  import fgu_pkg::*;

  parameter int LANES = 10;
  parameter int RANDOM_PARTICLES = 600;

  logic         clk;
  logic         in_valid;
  logic         in_phase;
  logic         in_slot;
  logic [143:0] phi;
  logic [103:0] wz;
  logic [155:0] dz;
  logic         out_valid;
  logic [23:0]  sum_w;
  logic [23:0]  sum_d;

  fgu_z_stage #(.LANES(LANES)) dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_phase  (in_phase),
    .in_slot   (in_slot),
    .phi       (phi),
    .wz        (wz),
    .dz        (dz),
    .out_valid (out_valid),
    .sum_w     (sum_w),
    .sum_d     (sum_d)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // behavioral reference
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
    longint top;
    longint bottom;
    top = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  function automatic longint element(logic [155:0] bus, int index, int bits);
    logic [23:0] raw;
    raw = 24'(bus >> (bits * index));
    if (bits == 13)
      return longint'(signed'(raw[12:0]));
    return longint'(signed'(raw));
  endfunction

  function automatic logic [47:0] column_sums(logic [143:0] potentials, logic [51:0] taps_w, logic [77:0] taps_d);
    longint total_w;
    longint total_d;
    logic [23:0] result_w;
    logic [23:0] result_d;
    total_w = 0;
    total_d = 0;
    for (int k = 0; k < 4; k++)
      total_w += element(156'(taps_w), k, 13) * element(156'(potentials), k + 1, 24);
    for (int m = 0; m < 6; m++)
      total_d += element(156'(taps_d), m, 13) * element(156'(potentials), m, 24);
    result_w = 24'(saturate(rhe(total_w, 12), 24));
    result_d = 24'(saturate(rhe(total_d, 12), 24));
    return {result_w, result_d};
  endfunction

  // expected results in input order, with the cycle they are due
  logic [47:0] expected_queue [$];
  longint      due_queue [$];
  longint      cycle;
  int          passed;
  int          failed;
  int          file_mismatch;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (expected_queue.size() == 0) begin
        failed++;
        $display("FAIL unexpected result at cycle %0d", cycle);
      end
      else begin
        logic [47:0] expected;
        longint due;
        expected = expected_queue.pop_front();
        due = due_queue.pop_front();
        if ({sum_w, sum_d} !== expected || cycle != due) begin
          failed++;
          if (failed < 10)
            $display("FAIL cycle %0d due %0d: got cW %06x cD %06x expected cW %06x cD %06x",
                     cycle, due, sum_w, sum_d, expected[47:24], expected[23:0]);
        end
        else begin
          passed++;
        end
      end
    end
  end

  // one column, both phases at five lanes; taps of the slot are written with it
  task automatic column(logic slot, logic [143:0] potentials, logic [51:0] taps_w, logic [77:0] taps_d,
                        logic [47:0] expected);
    for (int phase = 0; phase < ((LANES == 10) ? 1 : 2); phase++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_phase = phase[0];
      in_slot = slot;
      phi = potentials;
      if (slot) begin
        wz[103:52] = taps_w;
        dz[155:78] = taps_d;
      end
      else begin
        wz[51:0] = taps_w;
        dz[77:0] = taps_d;
      end
    end
    expected_queue.push_back(expected);
    due_queue.push_back(cycle + Z_LATENCY);
  endtask

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_phase = 1'($urandom);
    in_slot = 1'($urandom);
    phi = {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  function automatic logic [23:0] random_potential();
    case ($urandom_range(0, 5))
      0: return 24'h7fffff;
      1: return 24'h800000;
      2: return 24'(signed'($urandom_range(0, 8)) - 4);
      default: return 24'($urandom);
    endcase
  endfunction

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
    logic [323:0] word;
    logic         slot;

    cycle = 0;
    passed = 0;
    failed = 0;
    file_mismatch = 0;
    in_valid = 1'b0;
    in_phase = 1'b0;
    in_slot = 1'b0;
    phi = '0;
    wz = '0;
    dz = '0;
    repeat (3) @(negedge clk);

    // model vectors, back to back in alternating slots
    handle = $fopen("tests/cases/units/zsum.hex", "r");
    if (handle == 0) begin
      $display("FAIL cannot open tests/cases/units/zsum.hex");
      $finish;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 81 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", word));
      if (column_sums(word[321:178], word[177:126], word[125:48]) != word[47:0])
        file_mismatch++;
      column(count[0], word[321:178], word[177:126], word[125:48], word[47:0]);
      if ($urandom_range(0, 9) == 0)
        idle();
      count++;
    end
    $fclose(handle);
    $display("zsum.hex: %0d vectors, %0d differ from the behavioral sum", count, file_mismatch);
    if (file_mismatch != 0)
      failed += file_mismatch;

    // random particles, taps held for all columns of one particle
    slot = 1'b0;
    for (int particle = 0; particle < RANDOM_PARTICLES; particle++) begin
      logic [51:0] taps_w;
      logic [77:0] taps_d;
      for (int k = 0; k < 4; k++)
        taps_w[13*k +: 13] = random_tap();
      for (int m = 0; m < 6; m++)
        taps_d[13*m +: 13] = random_tap();
      for (int c = 0; c < $urandom_range(1, 8); c++) begin
        logic [143:0] potentials;
        for (int m = 0; m < 6; m++)
          potentials[24*m +: 24] = random_potential();
        column(slot, potentials, taps_w, taps_d, column_sums(potentials, taps_w, taps_d));
      end
      if ($urandom_range(0, 3) == 0)
        idle();
      slot = ~slot;
    end

    repeat (Z_LATENCY + 3) idle();
    if (expected_queue.size() != 0) begin
      failed += expected_queue.size();
      $display("FAIL %0d results missing", expected_queue.size());
    end
    $display("fgu_z_stage LANES=%0d: %0d passed, %0d failed", LANES, passed, failed);
    $finish;
  end

endmodule
