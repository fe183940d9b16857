// Front end against the tap vectors, all 2^20 fractions, slot buffering, latency and reset
module tb_front_end;

  localparam int VECTORS = 2000;
  localparam int TAP_BITS = 130;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic load = 1'b0;
  logic slot = 1'b0;
  logic [19:0] frac_x = '0;
  logic [19:0] frac_y = '0;
  logic [19:0] frac_z = '0;
  logic [2*4*13-1:0] wx;
  logic [2*4*13-1:0] wy;
  logic [2*4*13-1:0] wz;
  logic [2*6*13-1:0] dx;
  logic [2*6*13-1:0] dy;
  logic [2*6*13-1:0] dz;

  always #5 clk = ~clk;

  fgu_front_end u_front_end (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (load),
    .slot    (slot),
    .frac_x  (frac_x),
    .frac_y  (frac_y),
    .frac_z  (frac_z),
    .wx      (wx),
    .wy      (wy),
    .wz      (wz),
    .dx      (dx),
    .dy      (dy),
    .dz      (dz)
  );

  // Taps {D(5..0), W(3..0)} of one fraction, written out from the integer definition
  function automatic logic [TAP_BITS-1:0] reference_taps(logic [19:0] fraction);
    longint unsigned f;
    longint unsigned g;
    longint unsigned square;
    longint unsigned cube;
    longint unsigned numerator [4];
    longint unsigned scaled;
    logic [12:0] u [4];
    logic [12:0] w [4];
    logic [12:0] d [6];
    f = 64'(fraction);
    g = (64'd1 << 20) - f;
    square = f * f;
    cube = square * f;
    numerator[0] = g * g * g;
    numerator[1] = 3 * cube - 6 * (64'd1 << 20) * square + (64'd4 << 60);
    numerator[2] = 3 * (64'd1 << 20) * square + 3 * (64'd1 << 40) * f + (64'd1 << 60) - 3 * cube;
    numerator[3] = cube;
    for (int k = 0; k < 4; k++) begin
      scaled = (numerator[k] + (64'd3 << 49)) >> 50;
      u[k] = 13'(scaled / 3);
      w[k] = 13'(2 * u[k]);
    end
    d[0] = u[0];
    d[1] = u[1];
    d[2] = u[2] - u[0];
    d[3] = u[3] - u[1];
    d[4] = -u[2];
    d[5] = -u[3];
    return {d[5], d[4], d[3], d[2], d[1], d[0], w[3], w[2], w[1], w[0]};
  endfunction

  // Model of the slot registers. Each load is kept by the cycle it was made in. Its z taps appear
  // in the model at the edge that ends its fifth cycle, its x and y taps one and two edges later.
  // Edges from load to write, x y z
  localparam int STAGE [3] = '{5, 6, 4};

  int cycle = 0;
  logic history_valid [8][3];
  logic history_slot [8];
  logic [TAP_BITS-1:0] history_taps [8][3];
  logic [TAP_BITS-1:0] expected [2][3];
  logic known [2][3] = '{'{1'b0, 1'b0, 1'b0}, '{1'b0, 1'b0, 1'b0}};
  int writes [2] = '{0, 0};
  int errors = 0;
  int checks = 0;

  initial begin
    for (int c = 0; c < 8; c++) begin
      for (int dimension = 0; dimension < 3; dimension++) begin
        history_valid[c][dimension] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    int written;
    for (int dimension = 0; dimension < 3; dimension++) begin
      written = (cycle + 8 - STAGE[dimension]) % 8;
      if (history_valid[written][dimension]) begin
        expected[history_slot[written]][dimension] <= history_taps[written][dimension];
        known[history_slot[written]][dimension] <= 1'b1;
        if (dimension == 1) begin
          writes[history_slot[written]] <= writes[history_slot[written]] + 1;
        end
      end
      history_valid[cycle % 8][dimension] <= load & ~rst;

      // A reset cancels the loads whose taps of this dimension are not yet written
      if (rst) begin
        for (int back = 1; back < STAGE[dimension]; back++) begin
          history_valid[(cycle + 8 - back) % 8][dimension] <= 1'b0;
        end
      end
    end
    history_slot[cycle % 8] <= slot;
    history_taps[cycle % 8][0] <= reference_taps(frac_x);
    history_taps[cycle % 8][1] <= reference_taps(frac_y);
    history_taps[cycle % 8][2] <= reference_taps(frac_z);
    cycle <= cycle + 1;
  end

  function automatic logic [TAP_BITS-1:0] slot_taps(int s, int dimension);
    case (dimension)
      0: return {dx[s*78 +: 78], wx[s*52 +: 52]};
      1: return {dy[s*78 +: 78], wy[s*52 +: 52]};
      default: return {dz[s*78 +: 78], wz[s*52 +: 52]};
    endcase
  endfunction

  // Compare both slots in the middle of every cycle
  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int dimension = 0; dimension < 3; dimension++) begin
        if (known[s][dimension]) begin
          checks = checks + 1;
          if (slot_taps(s, dimension) !== expected[s][dimension]) begin
            errors = errors + 1;
            if (errors <= 10) begin
              $display("ERROR cycle %0d slot %0d dimension %0d: taps %h, expected %h", cycle, s, dimension, slot_taps(s, dimension), expected[s][dimension]);
            end
          end
        end
      end
    end
  end

  // Stimulus changes on the falling edge, away from the sampling edge
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  task automatic idle(int count);
    load = 1'b0;
    for (int c = 0; c < count; c++) begin
      frac_x = 20'($urandom);
      frac_y = 20'($urandom);
      frac_z = 20'($urandom);
      slot = 1'($urandom);
      next_cycle();
    end
  endtask

  task automatic load_slot(logic which, logic [19:0] x, logic [19:0] y, logic [19:0] z);
    load = 1'b1;
    slot = which;
    frac_x = x;
    frac_y = y;
    frac_z = z;
    next_cycle();
  endtask

  logic [151:0] vectors [VECTORS];
  logic [19:0] bit_reverse;
  int vector_errors = 0;
  int stable_count;
  logic [TAP_BITS-1:0] previous [2][3];

  initial begin
    $readmemh("tests/cases/units/taps.hex", vectors);

    // Reference function against the model's vectors
    for (int v = 0; v < VECTORS; v++) begin
      if (reference_taps(vectors[v][149:130]) !== vectors[v][129:0]) begin
        vector_errors = vector_errors + 1;
        if (vector_errors <= 5) begin
          $display("ERROR reference taps of F = %h differ from the vector file", vectors[v][149:130]);
        end
      end
    end
    $display("reference function: %0d of %0d vectors differ", vector_errors, VECTORS);
    errors = errors + vector_errors;

    repeat (3) next_cycle();
    rst = 1'b0;
    idle(2);

    // Vector file through the design, one load every third cycle in alternating slots
    for (int v = 0; v < VECTORS; v++) begin
      load_slot(1'(v), vectors[v][149:130], vectors[(v + 1) % VECTORS][149:130], vectors[(v + 7) % VECTORS][149:130]);
      idle(2);
    end
    idle(8);
    $display("vector file done: %0d checks, %0d errors", checks, errors);

    // Every fraction in every dimension, one load every third cycle
    for (int f = 0; f < (1 << 20); f++) begin
      for (int b = 0; b < 20; b++) begin
        bit_reverse[b] = f[19 - b];
      end
      load_slot(1'(f >> 3), 20'(f), 20'(f) ^ 20'h5a5a5, bit_reverse);
      idle(2);
    end
    idle(8);
    $display("all fractions done: %0d checks, %0d errors", checks, errors);

    // Loads 32 or more cycles apart into random slots, with random inputs between them
    for (int n = 0; n < 400; n++) begin
      load_slot(1'($urandom), 20'($urandom), 20'($urandom), 20'($urandom));
      idle(31 + $urandom_range(0, 40));
    end

    // The slot that is not loaded holds while the other is written
    for (int n = 0; n < 50; n++) begin
      for (int s = 0; s < 2; s++) begin
        for (int dimension = 0; dimension < 3; dimension++) begin
          previous[s][dimension] = slot_taps(s, dimension);
        end
      end
      load_slot(1'(n), 20'($urandom), 20'($urandom), 20'($urandom));
      stable_count = 0;
      for (int c = 0; c < 40; c++) begin
        for (int dimension = 0; dimension < 3; dimension++) begin
          if (slot_taps(1 - (n % 2), dimension) !== previous[1 - (n % 2)][dimension]) begin
            errors = errors + 1;
            $display("ERROR unloaded slot %0d changed", 1 - (n % 2));
          end
        end
        for (int dimension = 0; dimension < 3; dimension++) begin
          if (c < STAGE[dimension] && slot_taps(n % 2, dimension) !== previous[n % 2][dimension]) begin
            stable_count = stable_count + 1;
          end
        end
        idle(1);
      end
      if (stable_count != 0) begin
        errors = errors + 1;
        $display("ERROR slot %0d changed before its taps were due", n % 2);
      end
    end

    // Reset in each cycle of a load in flight
    for (int offset = 0; offset < 8; offset++) begin
      load_slot(1'(offset), 20'($urandom), 20'($urandom), 20'($urandom));
      idle(offset);
      rst = 1'b1;
      idle(1);
      rst = 1'b0;
      idle(40);
    end

    $display("slot, latency and reset checks done: %0d checks, %0d errors, writes %0d and %0d", checks, errors, writes[0], writes[1]);
    if (errors == 0) begin
      $display("PASS front end");
    end else begin
      $display("FAIL front end: %0d errors", errors);
    end
    $finish;
  end

endmodule
