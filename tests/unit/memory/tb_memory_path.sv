// Brick loader, buffer and align together: bricks in, columns out
`timescale 1ps / 1ps

module tb_memory_path;

  localparam int BRICKS = 11;
  localparam int BEATS = 484;
  localparam int RESET_BRICK = 8;
  localparam int RESET_BEAT = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #470 clk = ~clk;

  // Stream and control side
  logic         brick_in_valid = 1'b0;
  logic         brick_in_ready;
  logic [127:0] brick_in_data = '0;
  logic         brick_in_last = 1'b0;
  logic         run = 1'b0;
  logic [1:0]   release_half = 2'b00;
  logic [3:0]   rd_en = 4'b0000;
  logic         rd_half = 1'b0;
  logic [31:0]  rd_addr = '0;
  logic [1:0]   rotate = 2'd0;
  logic         odd = 1'b0;
  logic         kill = 1'b0;
  logic         valid = 1'b0;

  logic [3:0]   wr_en;
  logic         wr_half;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic [1:0]   loaded;
  logic         length_error;
  logic         sign_error;
  logic         brick_done;
  logic [191:0] bank_data;
  logic [143:0] phi;

  fgu_brick_loader u_loader (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .brick_in_valid (brick_in_valid),
    .brick_in_ready (brick_in_ready),
    .brick_in_data  (brick_in_data),
    .brick_in_last  (brick_in_last),
    .run            (run),
    .release_half   (release_half),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .loaded         (loaded),
    .length_error   (length_error),
    .sign_error     (sign_error),
    .brick_done     (brick_done)
  );

  fgu_buffer u_buffer (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_half   (wr_half),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_half   (rd_half),
    .rd_addr   (rd_addr),
    .bank_data (bank_data)
  );

  fgu_align u_align (
    .clk       (clk),
    .scan_en   (scan_en),
    .bank_data (bank_data),
    .rotate    (rotate),
    .odd       (odd),
    .kill      (kill),
    .valid     (valid),
    .phi       (phi)
  );

  // Brick contents
  logic [23:0]  potential [BRICKS][121][16];
  logic [127:0] beat_data [BRICKS][BEATS];
  logic         beat_last [BRICKS][BEATS];
  int           expected_length_errors = 0;
  int           expected_sign_errors = 0;
  int           errors = 0;

  task automatic make_bricks();
    for (int b = 0; b < BRICKS; b++) begin
      for (int c = 0; c < 121; c++) begin
        for (int z = 0; z < 16; z++) begin
          potential[b][c][z] = 24'($urandom);
        end
      end
      for (int k = 0; k < BEATS; k++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [23:0] value;
          value = potential[b][k / 4][4 * (k % 4) + lane];
          beat_data[b][k][32*lane +: 32] = {{8{value[23]}}, value};
        end
        beat_last[b][k] = (k == BEATS - 1);
      end
    end
    // Malformed bricks 1 to 3 (last early, last missing, bad sign bits)
    beat_last[1][100] = 1'b1;
    beat_last[1][BEATS-1] = 1'b0;
    beat_last[2][BEATS-1] = 1'b0;
    beat_data[3][0][31] = ~beat_data[3][0][31];
    beat_data[3][77][32*2+24] = ~beat_data[3][77][32*2+24];
    beat_data[3][483][32*3+30] = ~beat_data[3][483][32*3+30];
    beat_data[3][483][32*1+27] = ~beat_data[3][483][32*1+27];
    expected_length_errors = 3;
    expected_sign_errors = 3;
  endtask

  // Transfer monitor
  // Checks that a brick starts only into a free half and after run was high,
  // and that an uninterrupted brick streams at one beat per cycle.
  int   beats_sent = 0;
  int   bricks_sent = 0;
  int   brick_half = 0;
  logic transferred = 1'b0;
  logic run_before = 1'b0;
  logic [1:0] half_in_use = 2'b00;
  int   cycle = 0;
  int   first_beat_cycle = 0;
  logic abort = 1'b0;

  logic rst_seen = 1'b1;
  int   stalled = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_seen <= rst;
    run_before <= run;
    transferred = brick_in_valid & brick_in_ready;
    stalled += int'(brick_in_valid & ~brick_in_ready & ~rst);
    // The ready flop clears at the first edge of reset.
    if (rst && rst_seen && brick_in_ready) begin
      $display("ERROR cycle %0d: brick_in_ready high in reset", cycle);
      errors++;
    end
    if (transferred && !rst) begin
      if (beats_sent == 0) begin
        if (!run_before || half_in_use[brick_half]) begin
          $display("ERROR cycle %0d: brick %0d started with run %b, half %0d in use %b", cycle, bricks_sent, run_before, brick_half, half_in_use[brick_half]);
          errors++;
        end
        half_in_use[brick_half] = 1'b1;
        first_beat_cycle = cycle;
      end
      beats_sent++;
      if (beats_sent == BEATS) begin
        if (bricks_sent == 0 && cycle - first_beat_cycle != BEATS - 1) begin
          $display("ERROR: first brick took %0d cycles", cycle - first_beat_cycle + 1);
          errors++;
        end
        beats_sent = 0;
        bricks_sent++;
        brick_half = 1 - brick_half;
      end
    end
  end

  // Brick source with random gaps; valid and data hold until the transfer
  task automatic send_brick(input int b, input bit gaps);
    for (int k = 0; k < BEATS; k++) begin
      if (abort) begin
        break;
      end
      while (gaps && ($urandom % 5 == 0)) begin
        brick_in_valid = 1'b0;
        @(negedge clk);
      end
      brick_in_valid = 1'b1;
      brick_in_data = beat_data[b][k];
      brick_in_last = beat_last[b][k];
      @(negedge clk);
      while (!transferred && !abort) begin
        @(negedge clk);
      end
    end
    brick_in_valid = 1'b0;
  endtask

  // Error and done pulses
  int length_errors = 0;
  int sign_errors = 0;
  int bricks_done = 0;

  always @(posedge clk) begin
    if (!rst) begin
      length_errors += int'(length_error);
      sign_errors += int'(sign_error);
      bricks_done += int'(brick_done);
    end
  end

  // Column reader
  // Reads a loaded half the way the sequencer does, then releases it.
  logic [143:0] expect_issue = '0;
  logic [143:0] expect_1 = '0;
  logic [143:0] expect_2 = '0;
  logic [143:0] expect_3 = '0;
  logic [2:0]   meta_issue = '0;
  logic [2:0]   meta_1 = '0;
  logic [2:0]   meta_3 = '0;
  int           columns_checked = 0;
  int           other_half_reads = 0;
  logic [1:0]   rotate_issue = '0;
  logic [1:0]   rotate_1 = '0;
  logic         reader_stop = 1'b0;

  always @(posedge clk) begin
    expect_1 <= expect_issue;
    expect_2 <= expect_1;
    expect_3 <= expect_2;
    meta_1 <= meta_issue;
    {valid, kill, odd} <= meta_1;
    rotate <= rotate_1;
    meta_3 <= {valid, kill, odd};
    if (meta_3[2]) begin
      columns_checked++;
      if (phi !== expect_3) begin
        $display("ERROR cycle %0d: phi %h expected %h", cycle, phi, expect_3);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    rotate_1 <= rotate_issue;
  end

  task automatic issue_read(input int b, input int half, input int c, input int z0, input bit out_of_range);
    int p0;
    p0 = z0 / 2;
    for (int bank = 0; bank < 4; bank++) begin
      int pair;
      pair = p0 + ((bank - p0) & 3);
      rd_en[bank] = !out_of_range && pair < 8;
      rd_addr[8*bank +: 8] = 8'(2 * c + int'(pair >= 4));
    end
    rd_half = 1'(half);
    rotate_issue = 2'(p0 % 4);
    meta_issue = {1'b1, out_of_range, 1'(z0 & 1)};
    for (int m = 0; m < 6; m++) begin
      expect_issue[24*m +: 24] = out_of_range ? 24'd0 : potential[b][c][z0 + m];
    end
  endtask

  task automatic idle_read();
    rd_en = 4'b0000;
    meta_issue = '0;
    expect_issue = '0;
  endtask

  task automatic read_brick(input int b, input int half);
    for (int c = 0; c < 121; c++) begin
      @(negedge clk);
      issue_read(b, half, c, c % 11, 1'b0);
    end
    for (int n = 0; n < 120; n++) begin
      @(negedge clk);
      if ($urandom % 6 == 0) begin
        idle_read();
      end else if (loaded[1 - half] && ($urandom % 2 == 0)) begin
        // the next brick is already in the other half: switch halves between columns
        issue_read(b + 1, 1 - half, $urandom % 121, $urandom % 11, 1'b0);
        other_half_reads++;
      end else begin
        issue_read(b, half, $urandom % 121, $urandom % 11, $urandom % 8 == 0);
      end
    end
    @(negedge clk);
    idle_read();
    // release in the cycle after the last read, or a little later
    repeat ($urandom % 3) @(negedge clk);
    release_half[half] = 1'b1;
    @(negedge clk);
    release_half = 2'b00;
    half_in_use[half] = 1'b0;
  endtask

  task automatic reader(input int first, input int last);
    for (int b = first; b <= last; b++) begin
      int half;
      half = (b - first) % 2;
      while (!loaded[half] && !reader_stop) begin
        @(negedge clk);
      end
      if (reader_stop) begin
        break;
      end
      // every third brick is read late, so the loader waits at a brick boundary
      repeat ((b % 3 == 2) ? 700 + $urandom % 200 : $urandom % 200) @(negedge clk);
      read_brick(b, half);
    end
  endtask

  int seed;

  initial begin
    seed = 7;
    void'($urandom(seed));
    make_bricks();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    run = 1'b1;

    // Bricks 0 to 7, run low from the middle of brick 4 for a while
    fork
      begin
        for (int b = 0; b < RESET_BRICK; b++) begin
          send_brick(b, b != 0);
        end
      end
      begin
        wait (bricks_sent == 4 && beats_sent == 300);
        @(negedge clk);
        run = 1'b0;
        repeat (1500) @(negedge clk);
        if (bricks_sent != 5 || beats_sent != 0) begin
          $display("ERROR: with run low, bricks %0d beats %0d", bricks_sent, beats_sent);
          errors++;
        end
        run = 1'b1;
      end
      reader(0, RESET_BRICK - 1);
    join

    if (bricks_done != RESET_BRICK || length_errors != expected_length_errors || sign_errors != expected_sign_errors) begin
      $display("ERROR: done %0d length %0d sign %0d", bricks_done, length_errors, sign_errors);
      errors++;
    end

    // Core reset in the middle of brick 8
    fork
      send_brick(RESET_BRICK, 1'b0);
      begin
        wait (beats_sent == RESET_BEAT);
        @(negedge clk);
        rst = 1'b1;
        run = 1'b0;
        abort = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
      end
    join
    abort = 1'b0;
    beats_sent = 0;
    brick_half = 0;
    half_in_use = 2'b00;
    repeat (20) @(negedge clk);
    if (loaded != 2'b00 || brick_in_ready) begin
      $display("ERROR: after reset loaded %b ready %b", loaded, brick_in_ready);
      errors++;
    end
    run = 1'b1;
    fork
      begin
        send_brick(RESET_BRICK + 1, 1'b1);
        send_brick(RESET_BRICK + 2, 1'b1);
      end
      reader(RESET_BRICK + 1, RESET_BRICK + 2);
    join
    repeat (10) @(negedge clk);

    if (columns_checked < 2000) begin
      $display("ERROR: only %0d columns checked", columns_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_memory_path: %0d bricks, %0d columns checked, %0d length and %0d sign error pulses, %0d cycles with valid held against ready low, %0d reads of the next half between columns", bricks_done, columns_checked, length_errors, sign_errors, stalled, other_half_reads);
    end else begin
      $display("FAIL tb_memory_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL tb_memory_path: timeout");
    $finish;
  end

endmodule
