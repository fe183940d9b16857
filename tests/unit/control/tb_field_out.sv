// Field output queue and pulsed port against sinks of three kinds
module tb_field_out;

  parameter int LANES = 10;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         done = 1'b0;
  logic         done_slot = 1'b0;
  logic [43:0]  acc_x = '0;
  logic [43:0]  acc_y = '0;
  logic [43:0]  acc_z = '0;
  logic [47:0]  slot_tag = '0;
  logic [1:0]   slot_last = '0;
  logic [1:0]   slot_error = '0;
  logic         field_out_valid;
  logic         field_out_ready = 1'b0;
  logic [119:0] field_out_data;
  logic         field_out_last;
  logic         field_out_error;
  logic         delivered;

  always #5 clk = ~clk;

  fgu_field_out u_field_out (
    .clk(clk), .rst(rst), .scan_en(1'b0), .done(done), .done_slot(done_slot),
    .acc_x(acc_x), .acc_y(acc_y), .acc_z(acc_z), .slot_tag(slot_tag), .slot_last(slot_last),
    .slot_error(slot_error), .field_out_valid(field_out_valid), .field_out_ready(field_out_ready),
    .field_out_data(field_out_data), .field_out_last(field_out_last),
    .field_out_error(field_out_error), .delivered(delivered)
  );

  int cycle = 0;
  int errors = 0;
  int sent = 0;
  int received = 0;
  int delivered_count = 0;
  int mode = 0;
  logic [121:0] expected [$];
  logic valid_before = 1'b0;
  int outstanding = 0;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [31:0] round_field(logic [43:0] acc);
    longint value = longint'($signed(acc));
    longint quotient = value >>> 4;
    longint remainder = value - quotient * 16;
    if (remainder > 8 || (remainder == 8 && quotient[0])) begin
      quotient++;
    end
    if (quotient > 64'sh7fff_ffff) begin
      quotient = 64'sh7fff_ffff;
    end
    if (quotient < -64'sh8000_0000) begin
      quotient = -64'sh8000_0000;
    end
    return 32'(quotient);
  endfunction

  // sink and checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (field_out_valid && valid_before) begin
        fail("field_out_valid high two cycles in a row");
      end
      if (field_out_valid && field_out_ready) begin
        if (expected.size() == 0) begin
          fail("record with none expected");
        end else begin
          if ({field_out_last, field_out_error, field_out_data} != expected[0]) begin
            fail($sformatf("record %0d is %h, expected %h", received, {field_out_last, field_out_error, field_out_data}, expected[0]));
          end
          void'(expected.pop_front());
        end
        received++;
      end
      if (delivered) begin
        delivered_count++;
      end
    end
    valid_before <= field_out_valid & ~rst;
  end

  // Sink rule: ready may rise at any time and, once high, stays high until a transfer.
  logic transferred = 1'b0;

  always @(posedge clk) begin
    transferred <= field_out_valid & field_out_ready;
  end

  always @(negedge clk) begin
    if (transferred && mode != 1) begin
      field_out_ready <= 1'b0;
    end else if (!field_out_ready) begin
      case (mode)
        0: field_out_ready <= field_out_valid;
        1: field_out_ready <= 1'b1;
        default: field_out_ready <= $urandom_range(0, 3) == 0;
      endcase
    end
  end

  // producer: done pulses at most two records ahead of the sink
  task automatic produce(int count, int gap_low, int gap_high);
    for (int n = 0; n < count; n++) begin
      logic slot;
      logic [23:0] tag;
      while (sent - delivered_count >= 2) begin
        @(negedge clk);
      end
      repeat ($urandom_range(gap_low, gap_high)) @(negedge clk);
      slot = 1'(sent);
      tag = 24'($urandom);
      slot_tag[24*slot +: 24] = tag;
      slot_last[slot] = 1'($urandom);
      slot_error[slot] = 1'($urandom);
      @(negedge clk);
      done = 1'b1;
      done_slot = slot;
      acc_x = {$urandom, $urandom};
      acc_y = {{20{1'b0}}, 24'($urandom)};
      acc_z = -44'($urandom_range(0, 1000));
      expected.push_back({slot_last[slot], slot_error[slot], tag, round_field(acc_z), round_field(acc_y), round_field(acc_x)});
      sent++;
      @(negedge clk);
      done = 1'b0;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (mode = 0; mode < 3; mode++) begin
      produce(40, 0, 40);
      produce(40, 0, 2);
      repeat (300) @(negedge clk);
    end
    if (received != sent || expected.size() != 0 || delivered_count != sent) begin
      fail($sformatf("%0d sent, %0d received, %0d delivered", sent, received, delivered_count));
    end
    $display("tb_field_out: %0d sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
