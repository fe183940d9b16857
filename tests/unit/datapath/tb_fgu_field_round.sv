// Field rounding against the model vectors and against a behavioral rounding
module tb_fgu_field_round;

  logic [43:0] acc;
  logic [31:0] field;
  int          passed;
  int          failed;
  int          file_mismatch;
  int          count;

  fgu_field_round dut (
    .acc   (acc),
    .field (field)
  );

  function automatic logic [31:0] reference(logic [43:0] value);
    longint whole;
    longint quotient;
    longint remainder;
    whole = longint'(signed'(value));
    quotient = whole >>> 4;
    remainder = whole - (quotient <<< 4);
    if (remainder > 8 || (remainder == 8 && quotient[0]))
      quotient = quotient + 1;
    if (quotient > 64'sh7fff_ffff)
      quotient = 64'sh7fff_ffff;
    if (quotient < -64'sh8000_0000)
      quotient = -64'sh8000_0000;
    return 32'(quotient);
  endfunction

  task automatic check(logic [43:0] value, logic [31:0] expected);
    acc = value;
    #1;
    if (field !== expected) begin
      failed++;
      if (failed < 10)
        $display("FAIL acc %011x: got %08x expected %08x", value, field, expected);
    end
    else begin
      passed++;
    end
  endtask

  initial begin
    int handle;
    string line;
    logic [75:0] word;

    passed = 0;
    failed = 0;
    file_mismatch = 0;

    // model vectors
    handle = $fopen("tests/cases/units/fieldround.hex", "r");
    if (handle == 0) begin
      $display("FAIL cannot open tests/cases/units/fieldround.hex");
      $finish;
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 19 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", word));
      if (reference(word[75:32]) != word[31:0])
        file_mismatch++;
      count = count + 1;
      check(word[75:32], word[31:0]);
    end
    $fclose(handle);
    $display("fieldround.hex: %0d vectors, %0d differ from the behavioral rounding", count, file_mismatch);
    failed += file_mismatch;

    // extremes of the accumulator and random values near the rails and ties
    check(44'h7ff_ffff_ffff, reference(44'h7ff_ffff_ffff));
    check(44'h800_0000_0000, reference(44'h800_0000_0000));
    for (int n = 0; n < 100000; n++) begin
      logic [43:0] value;
      case ($urandom_range(0, 3))
        0: value = {$urandom, $urandom};
        1: value = 44'(longint'(signed'(32'($urandom))) * 16 + $urandom_range(0, 31) - 16);
        2: value = 44'(64'sh7fff_ffff * 16 + $urandom_range(0, 63) - 32);
        default: value = 44'(-64'sh8000_0000 * 16 + $urandom_range(0, 63) - 32);
      endcase
      check(value, reference(value));
    end

    $display("fgu_field_round: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
