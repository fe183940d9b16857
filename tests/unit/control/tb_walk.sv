// Particle port, admission and column walk of the control units
module tb_walk;

  parameter int LANES = 10;
  localparam int PHASES = 10 / LANES;
  localparam int INTERVAL = 32 * PHASES;
  localparam int Z_STAGE = 3;
  localparam int XY_STAGE = Z_STAGE + fgu_pkg::Z_LATENCY;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        part_in_valid = 1'b0;
  logic        part_in_ready;
  logic [95:0] part_in_data = '0;
  logic        part_in_last = 1'b0;
  logic        enable = 1'b0;
  logic [1:0]  loaded = 2'b00;
  logic        delivered = 1'b0;

  always #5 clk = ~clk;

  // units under test
  logic        admit;
  logic        run;
  logic        armed;
  logic        busy;
  logic        read_half;
  logic        accepted;
  logic        accepted_last;
  logic        load;
  logic        load_slot;
  logic        start;
  logic        start_slot;
  logic [19:0] frac_x;
  logic [19:0] frac_y;
  logic [19:0] frac_z;
  logic        start_half;
  logic        start_kill;
  logic        start_last;
  logic [6:0]  start_column;
  logic [3:0]  start_high;
  logic        start_skip;
  logic [1:0]  start_rotate;
  logic        start_odd;
  logic [47:0] slot_tag;
  logic [1:0]  slot_last;
  logic [1:0]  slot_error;
  logic [3:0]  rd_en;
  logic        rd_half;
  logic [31:0] rd_addr;
  logic        align_valid;
  logic        align_kill;
  logic [1:0]  align_rotate;
  logic        align_odd;
  logic        z_valid;
  logic        z_phase;
  logic        z_slot;
  logic [2:0]  weight_i;
  logic [2:0]  weight_j;
  logic        weight_slot;
  logic        xy_valid;
  logic        xy_first;
  logic        xy_last;
  logic        done_slot;
  logic [1:0]  release_half;

  fgu_admit #(.LANES(LANES)) u_admit (
    .clk(clk), .rst(rst), .enable(enable), .loaded(loaded), .accepted(accepted),
    .accepted_last(accepted_last), .delivered(delivered), .admit(admit), .run(run),
    .armed(armed), .busy(busy), .read_half(read_half)
  );

  fgu_particle_in u_particle_in (
    .clk(clk), .rst(rst), .scan_en(scan_en), .part_in_valid(part_in_valid),
    .part_in_ready(part_in_ready), .part_in_data(part_in_data), .part_in_last(part_in_last),
    .admit(admit), .read_half(read_half), .accepted(accepted), .accepted_last(accepted_last),
    .load(load), .load_slot(load_slot), .start(start), .start_slot(start_slot), .frac_x(frac_x), .frac_y(frac_y), .frac_z(frac_z),
    .start_half(start_half), .start_kill(start_kill), .start_last(start_last),
    .start_column(start_column), .start_high(start_high), .start_skip(start_skip),
    .start_rotate(start_rotate), .start_odd(start_odd), .slot_tag(slot_tag),
    .slot_last(slot_last), .slot_error(slot_error)
  );

  fgu_sequencer #(.LANES(LANES)) u_sequencer (
    .clk(clk), .rst(rst), .scan_en(scan_en), .start(start), .start_slot(start_slot),
    .start_half(start_half), .start_kill(start_kill), .start_last(start_last),
    .start_column(start_column), .start_high(start_high), .start_skip(start_skip),
    .start_rotate(start_rotate), .start_odd(start_odd), .rd_en(rd_en), .rd_half(rd_half),
    .rd_addr(rd_addr), .align_valid(align_valid), .align_kill(align_kill),
    .align_rotate(align_rotate), .align_odd(align_odd), .z_valid(z_valid), .z_phase(z_phase),
    .z_slot(z_slot), .weight_i(weight_i), .weight_j(weight_j), .weight_slot(weight_slot),
    .xy_valid(xy_valid), .xy_first(xy_first), .xy_last(xy_last), .done_slot(done_slot),
    .release_half(release_half)
  );

  // expected walk, filled at each pin transfer
  int cycle = 0;
  int errors = 0;
  int transfers = 0;
  int transfer_time [$];
  logic [95:0] transfer_data [$];
  logic transfer_last [$];
  logic transfer_half [$];
  int issues = 0;
  int xy_columns = 0;
  int releases = 0;
  logic expect_half = 1'b0;
  logic ready_before = 1'b0;

  function automatic logic in_range(logic [95:0] data);
    return data[23:20] >= 2 && data[23:20] <= 7 && data[47:44] >= 2 && data[47:44] <= 7 && data[71:68] >= 2 && data[71:68] <= 12;
  endfunction

  // footprint column k in walk order
  function automatic void footprint(int k, output int i, output int j);
    int count = 0;
    for (int ii = 0; ii < 6; ii++) begin
      for (int jj = 0; jj < 6; jj++) begin
        if (!((ii == 0 || ii == 5) && (jj == 0 || jj == 5))) begin
          if (count == k) begin
            i = ii;
            j = jj;
          end
          count++;
        end
      end
    end
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // pulse rule
      if (part_in_ready && ready_before) begin
        fail("part_in_ready high two cycles in a row");
      end
      ready_before <= part_in_ready;

      if (part_in_valid && part_in_ready) begin
        transfer_time.push_back(cycle);
        transfer_data.push_back(part_in_data);
        transfer_last.push_back(part_in_last);
        transfer_half.push_back(expect_half);
        if (part_in_last) begin
          expect_half <= ~expect_half;
        end
        transfers++;
      end
    end else begin
      ready_before <= 1'b0;
      transfer_time.delete();
      transfer_data.delete();
      transfer_last.delete();
      transfer_half.delete();
      expect_half <= 1'b0;
      transfers = 0;
      issues = 0;
      xy_columns = 0;
    end
  end

  // nothing of a walk that a reset cut off may reach the buffer, xy stage or loader
  int quiet = 0;

  always @(posedge clk) begin
    if (quiet > 0) begin
      if (rd_en != 4'b0000 || xy_valid || release_half != 2'b00 || part_in_ready) begin
        fail("activity after a core reset");
      end
      quiet <= quiet - 1;
    end
  end

  task automatic check_counts(string label);
    if (issues != transfers * INTERVAL) begin
      fail($sformatf("%s: %0d issues for %0d transfers", label, issues, transfers));
    end
    if (xy_columns != transfers * 32) begin
      fail($sformatf("%s: %0d xy columns for %0d transfers", label, xy_columns, transfers));
    end
  endtask

  // issue checker: column k of particle n issues at transfer + 3 + k * PHASES + phase
  always @(posedge clk) begin
    if (!rst) begin
      for (int n = 0; n < transfer_time.size(); n++) begin
        automatic int offset = cycle - transfer_time[n] - 3;
        if (offset >= 0 && offset < INTERVAL) begin
          automatic int k = offset / PHASES;
          int i;
          int j;
          logic [3:0] bx;
          logic [3:0] by;
          logic [3:0] bz;
          int column;
          int first_pair;
          footprint(k, i, j);
          bx = transfer_data[n][23:20];
          by = transfer_data[n][47:44];
          bz = transfer_data[n][71:68];
          column = 11 * (int'(bx) - 2 + i) + int'(by) - 2 + j;
          first_pair = (int'(bz) - 2) / 2;
          if (!u_sequencer.issue_valid) begin
            fail($sformatf("particle %0d column %0d not issued", n, k));
          end else begin
            if (u_sequencer.column_i != 3'(i) || u_sequencer.column_j != 3'(j)) begin
              fail($sformatf("particle %0d column %0d at (%0d,%0d), expected (%0d,%0d)", n, k, u_sequencer.column_i, u_sequencer.column_j, i, j));
            end
            if (rd_half != transfer_half[n]) begin
              fail("read half");
            end
            for (int bank = 0; bank < 4; bank++) begin
              automatic int pair = first_pair + ((bank - first_pair) % 4 + 4) % 4;
              automatic logic expect_read = in_range(transfer_data[n]) && pair != 8;
              if (rd_en[bank] != expect_read) begin
                fail($sformatf("particle %0d column %0d bank %0d read enable %0b", n, k, bank, rd_en[bank]));
              end
              if (expect_read && rd_addr[8*bank +: 8] != 8'(2 * column + (pair >= 4 ? 1 : 0))) begin
                fail($sformatf("particle %0d column %0d bank %0d address %0d, expected %0d", n, k, bank, rd_addr[8*bank +: 8], 2 * column + (pair >= 4 ? 1 : 0)));
              end
            end
            if (PHASES == 2 && u_sequencer.issue_phase != 1'(offset % 2)) begin
              fail("phase");
            end
            issues++;
          end
        end
      end

      // release follows the final issue by two cycles
      if (release_half != 2'b00) begin
        automatic logic found = 1'b0;
        releases++;
        for (int n = 0; n < transfer_time.size(); n++) begin
          if (transfer_last[n] && cycle == transfer_time[n] + 3 + INTERVAL - 1 + 2) begin
            found = 1'b1;
            if (release_half != (transfer_half[n] ? 2'b10 : 2'b01)) begin
              fail("release of the wrong half");
            end
          end
        end
        if (!found) begin
          fail($sformatf("unexpected release %b", release_half));
        end
      end

      // xy stage sees each column once, first and last marked
      if (xy_valid) begin
        automatic logic found = 1'b0;
        for (int n = 0; n < transfer_time.size(); n++) begin
          automatic int offset = cycle - transfer_time[n] - 3 - XY_STAGE - (PHASES - 1);
          if (offset >= 0 && offset < INTERVAL && offset % PHASES == 0) begin
            found = 1'b1;
            if (xy_first != (offset == 0) || xy_last != (offset == INTERVAL - PHASES)) begin
              fail("xy first or last");
            end
          end
        end
        if (!found) begin
          fail("xy valid outside any walk");
        end
        xy_columns++;
      end
    end
  end

  // source: holds valid and data until a transfer
  logic [95:0] queue_data [$];
  logic        queue_last [$];

  task automatic offer();
    logic taken;
    part_in_valid = 1'b1;
    part_in_data = queue_data[0];
    part_in_last = queue_last[0];
    taken = 1'b0;
    while (!taken) begin
      @(posedge clk);
      taken = part_in_ready;
      @(negedge clk);
    end
    void'(queue_data.pop_front());
    void'(queue_last.pop_front());
    part_in_valid = 1'b0;
  endtask

  function automatic logic [95:0] particle(int bx, int by, int bz, int tag);
    logic [95:0] data;
    data[23:0] = {4'(bx), 20'($urandom)};
    data[47:24] = {4'(by), 20'($urandom)};
    data[71:48] = {4'(bz), 20'($urandom)};
    data[95:72] = 24'(tag);
    return data;
  endfunction

  task automatic reset_engine();
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  int pulses;

  initial begin
    int start_count;
    int first_time;

    // armed state after a core reset, with enable already high
    enable = 1'b1;
    loaded = 2'b11;
    part_in_valid = 1'b1;
    part_in_data = particle(4, 4, 6, 1);
    reset_engine();
    repeat (20) @(negedge clk);
    if (transfers != 0 || armed) begin
      fail("armed without enable low then high");
    end
    enable = 1'b0;
    repeat (5) @(negedge clk);
    if (transfers != 0) begin
      fail("accepted while enable low");
    end
    enable = 1'b1;
    repeat (4) @(negedge clk);
    if (transfers != 1 || !armed) begin
      fail($sformatf("not armed after enable low then high (%0d transfers)", transfers));
    end
    part_in_valid = 1'b0;
    repeat (INTERVAL + 60) @(negedge clk);

    // back to back A then B on an idle engine: B waits for the walk of A
    delivered = 1'b0;
    reset_engine();
    enable = 1'b0;
    @(negedge clk);
    enable = 1'b1;
    @(negedge clk);
    start_count = transfers;
    queue_data.push_back(particle(2, 2, 2, 10));
    queue_last.push_back(1'b0);
    queue_data.push_back(particle(7, 7, 12, 11));
    queue_last.push_back(1'b0);
    offer();
    first_time = transfer_time[transfer_time.size() - 1];
    offer();
    if (transfer_time[transfer_time.size() - 1] - first_time != INTERVAL) begin
      fail($sformatf("B accepted %0d cycles after A", transfer_time[transfer_time.size() - 1] - first_time));
    end

    // two outstanding: a third particle waits for a delivery
    queue_data.push_back(particle(3, 5, 7, 12));
    queue_last.push_back(1'b1);
    fork
      offer();
      begin
        repeat (3 * INTERVAL) @(negedge clk);
        if (transfers != start_count + 2) begin
          fail("third particle accepted with two outstanding");
        end
        delivered = 1'b1;
        @(negedge clk);
        delivered = 1'b0;
      end
    join
    if (transfer_time[transfer_time.size() - 1] - first_time < 3 * INTERVAL) begin
      fail("third particle too early");
    end
    repeat (2) begin
      @(negedge clk);
      delivered = 1'b1;
      @(negedge clk);
      delivered = 1'b0;
    end

    // read half toggles after a last particle: half 1 must be loaded
    loaded = 2'b01;
    queue_data.push_back(particle(5, 3, 9, 13));
    queue_last.push_back(1'b1);
    fork
      offer();
      begin
        repeat (2 * INTERVAL) @(negedge clk);
        if (transfers != start_count + 3) begin
          fail("accepted with its half not loaded");
        end
        loaded = 2'b10;
      end
    join

    // random traffic with every base in turn and delivery after 45 cycles
    pulses = 0;
    loaded = 2'b11;
    for (int n = 0; n < 40; n++) begin
      queue_data.push_back(particle($urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 15), 100 + n));
      queue_last.push_back(1'($urandom_range(0, 3) == 0));
    end
    fork
      while (queue_data.size() != 0) begin
        repeat ($urandom_range(0, 3)) @(negedge clk);
        offer();
      end
      forever begin
        @(negedge clk);
        delivered = 1'b0;
        for (int n = 0; n < transfer_time.size(); n++) begin
          if (cycle == transfer_time[n] + 45 && n >= start_count + 3) begin
            delivered = 1'b1;
          end
        end
      end
    join_any
    repeat (INTERVAL + 60) @(negedge clk);
    check_counts("random traffic");
    $display("tb_walk LANES=%0d: %0d transfers, %0d issues, %0d releases before the core reset", LANES, transfers, issues, releases);

    // core reset in the middle of a walk that ends a brick, enable held high
    queue_data.push_back(particle(4, 6, 8, 200));
    queue_last.push_back(1'b1);
    offer();
    repeat (12) @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    quiet = 3 * INTERVAL;
    part_in_valid = 1'b1;
    part_in_data = particle(5, 5, 5, 201);
    part_in_last = 1'b0;
    repeat (3 * INTERVAL) @(negedge clk);
    if (transfers != 0 || armed) begin
      fail("accepted after a core reset without enable low then high");
    end

    // rearm with the source already offering: the first pulse is taken
    enable = 1'b0;
    @(negedge clk);
    enable = 1'b1;
    while (transfers == 0) @(negedge clk);
    part_in_valid = 1'b0;
    repeat (INTERVAL + 60) @(negedge clk);
    check_counts("after the core reset");
    if (transfers != 1) begin
      fail($sformatf("%0d transfers after rearming", transfers));
    end
    $display("tb_walk LANES=%0d: %0d releases, %0d errors", LANES, releases, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
