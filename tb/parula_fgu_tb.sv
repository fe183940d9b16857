// Self-checking top-level testbench of parula_fgu
module parula_fgu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Default sizing (ten lanes)
  localparam int INTERVAL = 32;
  localparam int LATENCY_LIMIT = 53;
  localparam int BEATS_PER_BRICK = 484;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_PARTICLES = 2048;
  localparam int MAX_BRICKS = 16;
  localparam logic [31:0] ID_VALUE = 32'h4647_000A;

  // Register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_PARTICLES = 8'h0C;
  localparam logic [7:0] REG_FIELDS = 8'h10;
  localparam logic [7:0] REG_RANGE = 8'h14;
  localparam logic [7:0] REG_BRICKS = 8'h18;
  localparam logic [7:0] REG_ID = 8'h1C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS bits
  localparam logic [31:0] STATUS_LENGTH = 32'h01;
  localparam logic [31:0] STATUS_SIGN = 32'h02;
  localparam logic [31:0] STATUS_HALF0 = 32'h04;
  localparam logic [31:0] STATUS_HALF1 = 32'h08;
  localparam logic [31:0] STATUS_ARMED = 32'h10;
  localparam logic [31:0] STATUS_BUSY = 32'h20;

  typedef enum int {
    SINK_ALWAYS,
    SINK_RANDOM,
    SINK_AFTER_VALID,
    SINK_LATE,
    SINK_DROP_AFTER,
    SINK_STALL
  } sink_mode_t;

  typedef enum int {
    ORDER_TOGETHER,
    ORDER_ADDRESS_FIRST,
    ORDER_DATA_FIRST
  } write_order_t;

  typedef enum int {
    RESET_CORE,
    RESET_AXI,
    RESET_BOTH
  } reset_kind_t;

  typedef enum int {
    AT_RECORD_STALLED,
    AT_RECORD_TAKEN,
    AT_PART_READY_IDLE,
    AT_PART_READY_OFFERED,
    AT_BRICK_READY
  } stream_target_t;

  typedef enum int {
    AT_AXI_IDLE,
    AT_AXI_WRITE,
    AT_AXI_READ,
    AT_BVALID_STALLED,
    AT_BVALID_TAKEN,
    AT_RVALID_STALLED,
    AT_RVALID_TAKEN
  } axi_target_t;

  // Ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic brick_in_valid;
  logic brick_in_ready;
  logic [127:0] brick_in_data;
  logic brick_in_last;
  logic part_in_valid;
  logic part_in_ready;
  logic [95:0] part_in_data;
  logic part_in_last;
  logic field_out_valid;
  logic field_out_ready;
  logic [119:0] field_out_data;
  logic field_out_last;
  logic field_out_error;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  parula_fgu dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .brick_in_valid  (brick_in_valid),
    .brick_in_ready  (brick_in_ready),
    .brick_in_data   (brick_in_data),
    .brick_in_last   (brick_in_last),
    .part_in_valid   (part_in_valid),
    .part_in_ready   (part_in_ready),
    .part_in_data    (part_in_data),
    .part_in_last    (part_in_last),
    .field_out_valid (field_out_valid),
    .field_out_ready (field_out_ready),
    .field_out_data  (field_out_data),
    .field_out_last  (field_out_last),
    .field_out_error (field_out_error),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int watchdog_cycles = 60000;
  int cycle = 0;
  bit checks_on = 0;
  bit axi_checks_on = 0;
  bit chaos = 0;
  int chaos_end_cycle = -1;

  int record_error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR run %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Field mismatches come in runs, so only the first few are printed
  function automatic void fail_record(input string message);
    record_error_count++;
    if (record_error_count <= 8)
      fail(message);
    else
      error_count++;
  endfunction

  // Clocks
  // Both clocks come from one process, so that every rising edge of axi_clk
  // lands in the same time step as a clk edge and no flop sees a later value.
  real period_ns = 0.94118;

  initial begin : clocks
    int half_edges;
    clk = 1'b0;
    axi_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_edges = 0;
    forever begin
      half_edges++;
      #(half_edges * period_ns / 2.0 - $realtime);
      case (half_edges % 4)
        1: begin
          cycle++;
          clk = 1'b1;
          axi_clk = 1'b1;
        end
        3: begin
          cycle++;
          clk = 1'b1;
          axi_clk = 1'b0;
        end
        default: clk = 1'b0;
      endcase
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR run %s cycle %0d: watchdog expired", test_name, cycle);
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // Reset views
  // Models of the two-flop synchronizers: a flop behind a reset sees it from
  // the edge after the pin falls until two edges after the pin rises.
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic axi_sync_first = 1'b0;
  logic axi_sync_second = 1'b0;
  wire core_in_reset = !core_sync_second;
  wire axi_in_reset = !axi_sync_second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_first <= 1'b0;
      core_sync_second <= 1'b0;
    end else begin
      core_sync_first <= 1'b1;
      core_sync_second <= core_sync_first;
    end
  end

  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_sync_first <= 1'b0;
      axi_sync_second <= 1'b0;
    end else begin
      axi_sync_first <= 1'b1;
      axi_sync_second <= axi_sync_first;
    end
  end

  // Case data
  logic [131:0] brick_memory [MAX_BEATS];
  logic [99:0] particle_memory [MAX_PARTICLES];
  logic [123:0] expected_memory [MAX_PARTICLES];
  logic [31:0] meta_memory [8];
  int beat_total = 0;
  int particle_total = 0;
  int brick_total = 0;
  int range_total = 0;
  int brick_first_particle [MAX_BRICKS + 1];
  int particle_brick [MAX_PARTICLES];
  bit brick_length_error [MAX_BRICKS];
  bit brick_sign_error [MAX_BRICKS];

  function automatic bit file_exists(input string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(input string case_name);
    string base;
    int brick;
    int last_count;
    int length_bricks;
    int sign_bricks;
    logic [31:0] lane;
    base = {"tests/cases/", case_name, "/"};
    foreach (meta_memory[index])
      meta_memory[index] = 32'hFFFF_FFFF;
    if (!file_exists({base, "meta.hex"}) || !file_exists({base, "bricks.hex"}) || !file_exists({base, "particles.hex"}) || !file_exists({base, "expected.hex"})) begin
      $display("ERROR run %s: case files of %s are missing (run python3 model/gen_cases.py)", test_name, case_name);
      $display("BENCH FAIL missing case %s", case_name);
      $finish;
    end
    $readmemh({base, "meta.hex"}, meta_memory);
    beat_total = meta_memory[0];
    particle_total = meta_memory[1];
    brick_total = meta_memory[2];
    range_total = meta_memory[3];
    if (beat_total > MAX_BEATS || particle_total > MAX_PARTICLES || brick_total > MAX_BRICKS || particle_total == 0) begin
      $display("ERROR run %s: case %s is larger than the bench holds", test_name, case_name);
      $display("BENCH FAIL case size");
      $finish;
    end
    $readmemh({base, "bricks.hex"}, brick_memory, 0, beat_total - 1);
    $readmemh({base, "particles.hex"}, particle_memory, 0, particle_total - 1);
    $readmemh({base, "expected.hex"}, expected_memory, 0, particle_total - 1);

    // Cross-check the case against its own meta words
    if (beat_total != brick_total * BEATS_PER_BRICK)
      fail($sformatf("case %s: %0d beats for %0d bricks", case_name, beat_total, brick_total));
    brick = 0;
    last_count = 0;
    brick_first_particle[0] = 0;
    for (int index = 0; index < particle_total; index++) begin
      particle_brick[index] = brick;
      if (expected_memory[index][120] !== particle_memory[index][96])
        fail($sformatf("case %s: record %0d last differs from its particle", case_name, index));
      if (particle_memory[index][96]) begin
        last_count++;
        brick++;
        if (brick <= MAX_BRICKS)
          brick_first_particle[brick] = index + 1;
      end
    end
    if (last_count != brick_total)
      fail($sformatf("case %s: %0d last markers for %0d bricks", case_name, last_count, brick_total));
    last_count = 0;
    for (int index = 0; index < particle_total; index++)
      last_count += int'(expected_memory[index][121]);
    if (last_count != range_total)
      fail($sformatf("case %s: %0d error records, meta says %0d", case_name, last_count, range_total));
    length_bricks = 0;
    sign_bricks = 0;
    for (int index = 0; index < brick_total; index++) begin
      brick_length_error[index] = 0;
      brick_sign_error[index] = 0;
      for (int beat = 0; beat < BEATS_PER_BRICK; beat++) begin
        logic [131:0] word;
        word = brick_memory[index * BEATS_PER_BRICK + beat];
        if (word[128] != (beat == BEATS_PER_BRICK - 1))
          brick_length_error[index] = 1;
        for (int lane_index = 0; lane_index < 4; lane_index++) begin
          lane = word[32 * lane_index +: 32];
          if (lane[31:24] != {8{lane[23]}})
            brick_sign_error[index] = 1;
        end
      end
      length_bricks += int'(brick_length_error[index]);
      sign_bricks += int'(brick_sign_error[index]);
    end
    if (length_bricks != int'(meta_memory[4]) || sign_bricks != int'(meta_memory[5]))
      fail($sformatf("case %s: error bricks %0d/%0d, meta says %0d/%0d", case_name, length_bricks, sign_bricks, meta_memory[4], meta_memory[5]));
    $display("case %s: %0d bricks, %0d particles, %0d out of range", case_name, brick_total, particle_total, range_total);
  endtask

  // Stream controls, written by the sequencer at falling clk edges
  int brick_next = 0;
  int brick_stop = 0;
  int brick_percent = 100;
  bit brick_restart = 0;
  int brick_restart_index = 0;
  bit brick_limit_on = 0;
  int brick_limit = 0;

  int part_next = 0;
  int part_stop = 0;
  int part_percent = 100;
  bit part_restart = 0;
  int part_restart_index = 0;
  bit admission_blocked = 0;
  bit disarmed = 0;

  int record_next = 0;
  int record_stop = 0;
  bit record_restart = 0;
  int record_restart_index = 0;

  sink_mode_t sink_mode = SINK_ALWAYS;
  int sink_percent = 50;
  int sink_late_max = 8;
  bit latency_check_on = 1;

  // Stream observations
  int accept_cycle [MAX_PARTICLES];
  int accept_events = 0;
  int last_accept_cycle = 0;
  bit have_last_accept = 0;
  int outstanding = 0;
  int latency_max = 0;
  int latency_of [MAX_PARTICLES];
  int count_particles = 0;
  int count_fields = 0;
  int count_range = 0;
  int count_bricks = 0;
  bit sticky_length = 0;
  bit sticky_sign = 0;

  int particles_at [64];
  int fields_at [64];
  int range_at [64];
  int bricks_at [64];

  bit core_reset_seen = 1;
  bit part_ready_before = 0;
  bit field_valid_before = 0;
  bit record_presented = 0;
  int record_first_cycle = 0;
  bit repeat_pending = 0;
  int repeat_due = 0;
  logic [121:0] repeat_record = '0;
  int late_countdown = 0;

  // Streams: brick source, particle source, field sink and their checks
  // Every check reads the ports as the design's flops sample them.
  always @(posedge clk) begin : streams
    bit brick_transfer;
    bit part_transfer;
    bit field_present;
    bit field_transfer;
    bit brick_fresh;
    bit part_fresh;
    int index;
    int latency;
    logic [121:0] got;
    logic [123:0] expected;

    brick_transfer = brick_in_valid && brick_in_ready && !core_in_reset;
    part_transfer = part_in_valid && part_in_ready && !core_in_reset;
    field_present = field_out_valid && !core_in_reset;
    field_transfer = field_present && field_out_ready;
    got = {field_out_error, field_out_last, field_out_data};

    if (chaos || cycle == chaos_end_cycle) begin
      brick_in_valid <= 1'($urandom);
      brick_in_data <= {$urandom, $urandom, $urandom, $urandom};
      brick_in_last <= 1'($urandom);
      part_in_valid <= 1'($urandom);
      part_in_data <= {$urandom, $urandom, $urandom};
      part_in_last <= 1'($urandom);
      field_out_ready <= 1'($urandom);
    end else begin

      // no transfer while the core is in reset
      if (checks_on && core_reset_seen) begin
        if (brick_in_ready)
          fail("brick_in_ready high while the core is in reset");
        if (part_in_ready)
          fail("part_in_ready high while the core is in reset");
        if (field_out_valid)
          fail("field_out_valid high while the core is in reset");
      end

      // disarmed after a core reset until enable is seen low and then high
      if (checks_on && disarmed) begin
        if (brick_in_ready)
          fail("brick_in_ready high before enable was cleared and set after the core reset");
        if (part_in_ready)
          fail("part_in_ready high before enable was cleared and set after the core reset");
      end

      // no admission while enable is low
      if (checks_on && admission_blocked && part_in_ready)
        fail("part_in_ready high while enable is low");

      // pulse rules of both east ports
      if (checks_on && part_in_ready && part_ready_before)
        fail("part_in_ready high in two consecutive cycles");
      if (checks_on && field_out_valid && field_valid_before)
        fail("field_out_valid high in two consecutive cycles");

      // brick beats
      if (brick_transfer) begin
        index = brick_next;
        if (brick_limit_on && index >= brick_limit)
          fail($sformatf("beat %0d accepted after enable fell, beyond the brick in progress (limit %0d)", index, brick_limit));
        if (index % BEATS_PER_BRICK == BEATS_PER_BRICK - 1) begin
          count_bricks++;
          sticky_length |= brick_length_error[index / BEATS_PER_BRICK];
          sticky_sign |= brick_sign_error[index / BEATS_PER_BRICK];
        end
        brick_next++;
      end

      // particles
      if (part_transfer) begin
        index = part_next;
        accept_cycle[index] = cycle;
        accept_events++;
        if (have_last_accept && cycle - last_accept_cycle < INTERVAL)
          fail($sformatf("particle %0d accepted %0d cycles after the previous one (at least %0d)", index, cycle - last_accept_cycle, INTERVAL));
        last_accept_cycle = cycle;
        have_last_accept = 1;
        count_particles++;
        if (expected_memory[index][121])
          count_range++;
        outstanding++;
        if (outstanding > 2)
          fail($sformatf("particle %0d accepted with %0d records outstanding", index, outstanding - 1));
        part_next++;
      end

      // field records
      // The port itself is read here, because the cycle ending at the first
      // edge of a core reset still presents what the flops held before it.
      if (repeat_pending && cycle == repeat_due) begin
        if (!field_out_valid) begin
          fail($sformatf("record %0d not presented again two cycles after a presentation without ready", record_next));
          repeat_pending = 0;
        end else if (got !== repeat_record) begin
          fail($sformatf("record %0d changed between presentations: %h then %h", record_next, repeat_record, got));
        end
      end
      if (field_present) begin
        if (record_next >= record_stop) begin
          fail($sformatf("record presented beyond the %0d expected: %h", record_stop, got));
        end else if (!record_presented) begin
          record_presented = 1;
          record_first_cycle = cycle;
          if (record_next >= part_next) begin
            fail($sformatf("record %0d presented before its particle was accepted", record_next));
          end else begin
            latency = cycle - accept_cycle[record_next];
            latency_of[record_next] = latency;
            if (latency > latency_max)
              latency_max = latency;
            if (latency_check_on && latency > LATENCY_LIMIT)
              fail($sformatf("record %0d first presented %0d cycles after its particle (limit %0d)", record_next, latency, LATENCY_LIMIT));
          end
        end
        if (field_transfer) begin
          if (record_next < record_stop) begin
            expected = expected_memory[record_next];
            if (got !== expected[121:0])
              fail_record($sformatf("record %0d: expected error %0d last %0d tag %h Ez %h Ey %h Ex %h, got error %0d last %0d tag %h Ez %h Ey %h Ex %h", record_next, expected[121], expected[120], expected[119:96], expected[95:64], expected[63:32], expected[31:0], got[121], got[120], got[119:96], got[95:64], got[63:32], got[31:0]));
          end
          record_next++;
          count_fields++;
          outstanding--;
          record_presented = 0;
          repeat_pending = 0;
        end else begin
          repeat_pending = 1;
          repeat_due = cycle + 2;
          repeat_record = got;
        end
      end

      // a core reset loses everything in flight
      if (core_in_reset) begin
        outstanding = 0;
        have_last_accept = 0;
        record_presented = 0;
        repeat_pending = 0;
        count_particles = 0;
        count_fields = 0;
        count_range = 0;
        count_bricks = 0;
        sticky_length = 0;
        sticky_sign = 0;
      end

      // restarts requested by the sequencer
      brick_fresh = 0;
      part_fresh = 0;
      if (brick_restart) begin
        brick_next = brick_restart_index;
        brick_restart = 0;
        brick_fresh = 1;
      end
      if (part_restart) begin
        part_next = part_restart_index;
        part_restart = 0;
        part_fresh = 1;
      end
      if (record_restart) begin
        record_next = record_restart_index;
        record_restart = 0;
        record_presented = 0;
        repeat_pending = 0;
      end

      // brick source: valid holds until the transfer
      if (brick_in_valid && !brick_transfer && !brick_fresh) begin
        brick_in_valid <= 1'b1;
      end else if (brick_next < brick_stop && $urandom_range(0, 99) < brick_percent) begin
        brick_in_valid <= 1'b1;
        brick_in_data <= brick_memory[brick_next][127:0];
        brick_in_last <= brick_memory[brick_next][128];
      end else begin
        brick_in_valid <= 1'b0;
      end

      // particle source: valid holds until the transfer
      if (part_in_valid && !part_transfer && !part_fresh) begin
        part_in_valid <= 1'b1;
      end else if (part_next < part_stop && $urandom_range(0, 99) < part_percent) begin
        part_in_valid <= 1'b1;
        part_in_data <= particle_memory[part_next][95:0];
        part_in_last <= particle_memory[part_next][96];
      end else begin
        part_in_valid <= 1'b0;
      end

      // field sink: once ready is high it stays high until a transfer
      if (field_out_ready && !field_transfer) begin
        field_out_ready <= 1'b1;
      end else begin
        case (sink_mode)
          SINK_ALWAYS: field_out_ready <= 1'b1;
          SINK_RANDOM: field_out_ready <= ($urandom_range(0, 99) < sink_percent) || (record_presented && cycle - record_first_cycle >= 16);
          SINK_AFTER_VALID: field_out_ready <= field_present && !field_transfer;
          SINK_LATE: begin
            if (field_present && !field_transfer && late_countdown == 0)
              late_countdown = $urandom_range(1, sink_late_max);
            if (late_countdown > 0)
              late_countdown--;
            field_out_ready <= record_presented && late_countdown == 0;
          end
          SINK_DROP_AFTER: field_out_ready <= !field_transfer;
          SINK_STALL: field_out_ready <= 1'b0;
          default: field_out_ready <= 1'b1;
        endcase
      end
    end

    particles_at[cycle % 64] = count_particles;
    fields_at[cycle % 64] = count_fields;
    range_at[cycle % 64] = count_range;
    bricks_at[cycle % 64] = count_bricks;
    core_reset_seen = core_in_reset;
    part_ready_before = part_in_ready;
    field_valid_before = field_out_valid;
  end

  // AXI4-Lite master
  // The sequencer posts one request and waits for it to finish. The master
  // gives up a request when the AXI logic enters reset, unless told to wait.
  bit axi_request = 0;
  bit axi_busy = 0;
  bit axi_done = 0;
  bit request_write = 0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  write_order_t request_order = ORDER_TOGETHER;
  bit request_keep = 0;
  int axi_start_cycle = 0;
  int axi_starts = 0;
  bit result_address_taken = 0;
  bit result_data_taken = 0;
  bit result_response_taken = 0;
  bit result_aborted = 0;
  logic [1:0] result_response = '0;
  logic [31:0] result_data = '0;
  bit result_raised = 0;
  int result_rise_cycle = 0;
  int address_wait = 0;
  int data_wait = 0;
  int ready_wait = 0;
  int ready_wait_force = -1;
  int axi_guard = 0;

  always @(posedge axi_clk) begin : axi_master
    if (chaos) begin
      s_axi_awvalid <= 1'($urandom);
      s_axi_awaddr <= 8'($urandom);
      s_axi_wvalid <= 1'($urandom);
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= 4'($urandom);
      s_axi_bready <= 1'($urandom);
      s_axi_arvalid <= 1'($urandom);
      s_axi_araddr <= 8'($urandom);
      s_axi_rready <= 1'($urandom);
    end else if (!axi_busy) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
      if (axi_request) begin
        axi_request = 0;
        axi_busy = 1;
        axi_done = 0;
        axi_start_cycle = cycle;
        axi_starts++;
        axi_guard = 0;
        result_address_taken = 0;
        result_data_taken = 0;
        result_response_taken = 0;
        result_aborted = 0;
        result_response = 2'bxx;
        result_raised = 0;
        result_data = 'x;
        address_wait = 0;
        data_wait = 0;
        if (request_write && request_order == ORDER_ADDRESS_FIRST)
          data_wait = $urandom_range(1, 3);
        if (request_write && request_order == ORDER_DATA_FIRST)
          address_wait = $urandom_range(1, 3);
        if (ready_wait_force >= 0)
          ready_wait = ready_wait_force;
        else
          ready_wait = $urandom_range(0, 4);
        if (request_write) begin
          s_axi_awaddr <= request_address;
          s_axi_wdata <= request_data;
          s_axi_wstrb <= request_strobe;
          s_axi_awvalid <= address_wait == 0;
          s_axi_wvalid <= data_wait == 0;
          s_axi_bready <= ready_wait == 0;
        end else begin
          s_axi_araddr <= request_address;
          s_axi_arvalid <= 1'b1;
          s_axi_rready <= ready_wait == 0;
        end
      end
    end else begin
      axi_guard++;

      // a response seen now was raised at the previous axi_clk edge
      if (!result_raised && (request_write ? s_axi_bvalid : s_axi_rvalid)) begin
        result_raised = 1;
        result_rise_cycle = cycle - 2;
      end
      if (axi_in_reset && !request_keep) begin
        result_aborted = 1;
      end else if (!axi_in_reset) begin
        if (s_axi_awvalid && s_axi_awready) begin
          result_address_taken = 1;
          s_axi_awvalid <= 1'b0;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          result_data_taken = 1;
          s_axi_wvalid <= 1'b0;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          result_address_taken = 1;
          s_axi_arvalid <= 1'b0;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          result_response_taken = 1;
          result_response = s_axi_bresp;
          s_axi_bready <= 1'b0;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          result_response_taken = 1;
          result_response = s_axi_rresp;
          result_data = s_axi_rdata;
          s_axi_rready <= 1'b0;
        end
      end
      if (!result_response_taken && !result_aborted) begin
        if (request_write && !result_address_taken && !s_axi_awvalid) begin
          if (address_wait > 0)
            address_wait--;
          if (address_wait == 0)
            s_axi_awvalid <= 1'b1;
        end
        if (request_write && !result_data_taken && !s_axi_wvalid) begin
          if (data_wait > 0)
            data_wait--;
          if (data_wait == 0)
            s_axi_wvalid <= 1'b1;
        end
        if (ready_wait > 0) begin
          ready_wait--;
        end else if (request_write) begin
          s_axi_bready <= 1'b1;
        end else begin
          s_axi_rready <= 1'b1;
        end
      end
      if (axi_guard > 200 && !result_response_taken) begin
        fail($sformatf("AXI access (write %0d) at %h got no response", request_write, request_address));
        result_aborted = 1;
      end
      if (result_response_taken || result_aborted) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        axi_busy = 0;
        axi_done = 1;
      end
    end
  end

  // AXI4-Lite protocol checks
  bit axi_reset_seen = 1;
  int address_pending = 0;
  int data_pending = 0;
  int read_pending = 0;
  logic held_bvalid = 0;
  logic held_bready = 0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 0;
  logic held_rready = 0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;

  always @(posedge axi_clk) begin : axi_checks
    if (axi_checks_on) begin
      if (axi_reset_seen && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI ready or response valid high while the AXI logic is in reset");
      if (!axi_reset_seen) begin
        if (held_bvalid && !held_bready && (!s_axi_bvalid || s_axi_bresp !== held_bresp))
          fail("bvalid or bresp changed before the response was taken");
        if (held_rvalid && !held_rready && (!s_axi_rvalid || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
          fail("rvalid, rresp or rdata changed before the response was taken");
        if (s_axi_bvalid && (address_pending == 0 || data_pending == 0))
          fail("bvalid without an accepted address and data");
        if (s_axi_rvalid && read_pending == 0)
          fail("rvalid without an accepted read address");
      end
    end
    if (axi_in_reset) begin
      address_pending = 0;
      data_pending = 0;
      read_pending = 0;
    end else begin
      if (s_axi_awvalid && s_axi_awready)
        address_pending++;
      if (s_axi_wvalid && s_axi_wready)
        data_pending++;
      if (s_axi_arvalid && s_axi_arready)
        read_pending++;
      if (s_axi_bvalid && s_axi_bready) begin
        address_pending--;
        data_pending--;
      end
      if (s_axi_rvalid && s_axi_rready)
        read_pending--;
    end
    held_bvalid = s_axi_bvalid && !axi_in_reset;
    held_bready = s_axi_bready;
    held_bresp = s_axi_bresp;
    held_rvalid = s_axi_rvalid && !axi_in_reset;
    held_rready = s_axi_rready;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;
    axi_reset_seen = axi_in_reset;
  end

  // Sequencer helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_access(input bit write, input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input write_order_t order, input bit keep);
    @(negedge clk);
    while (axi_busy || axi_request)
      @(negedge clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_order = order;
    request_keep = keep;
    axi_done = 0;
    axi_request = 1;
    @(negedge clk);
    while (!axi_done)
      @(negedge clk);
  endtask

  function automatic write_order_t any_order();
    return write_order_t'($urandom_range(0, 2));
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response, input string what);
    axi_access(1, address, data, strobe, any_order(), 0);
    if (!result_response_taken)
      fail($sformatf("%s: write of %h to %h got no response", what, data, address));
    else if (result_response !== response)
      fail($sformatf("%s: write of %h (strobe %b) to %h answered %b, expected %b", what, data, strobe, address, result_response, response));
  endtask

  task automatic read_register(input logic [7:0] address, input logic [1:0] response, output logic [31:0] data, input string what);
    axi_access(0, address, '0, '0, ORDER_TOGETHER, 0);
    data = result_data;
    if (!result_response_taken)
      fail($sformatf("%s: read of %h got no response", what, address));
    else if (result_response !== response)
      fail($sformatf("%s: read of %h answered %b, expected %b", what, address, result_response, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, OKAY, value, what);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic set_enable(input bit value);
    write_register(REG_CONTROL, {31'b0, value}, 4'hF, OKAY, "enable");
  endtask

  // Counters and sticky bits against the bench's own counts
  task automatic check_counters(input string what);
    int particles;
    int fields;
    int range;
    int bricks;
    logic [31:0] sticky;
    @(negedge clk);
    particles = count_particles;
    fields = count_fields;
    range = count_range;
    bricks = count_bricks;
    sticky = (sticky_length ? STATUS_LENGTH : 0) | (sticky_sign ? STATUS_SIGN : 0);
    expect_register(REG_PARTICLES, particles, '1, {what, " PARTICLES"});
    expect_register(REG_FIELDS, fields, '1, {what, " FIELDS"});
    expect_register(REG_RANGE, range, '1, {what, " RANGE"});
    expect_register(REG_BRICKS, bricks, '1, {what, " BRICKS"});
    expect_register(REG_STATUS, sticky, STATUS_LENGTH | STATUS_SIGN, {what, " STATUS sticky bits"});
  endtask

  task automatic check_meta(input string what);
    if (count_particles != particle_total || count_fields != particle_total || count_range != range_total || count_bricks != brick_total)
      fail($sformatf("%s: counted %0d particles, %0d fields, %0d out of range, %0d bricks; case has %0d, %0d, %0d, %0d", what, count_particles, count_fields, count_range, count_bricks, particle_total, particle_total, range_total, brick_total));
    if (sticky_length != (meta_memory[4] != 0) || sticky_sign != (meta_memory[5] != 0))
      fail($sformatf("%s: sticky bits %0d %0d against meta", what, sticky_length, sticky_sign));
    check_counters(what);
  endtask

  task automatic clear_counts();
    @(negedge clk);
    count_particles = 0;
    count_fields = 0;
    count_range = 0;
    count_bricks = 0;
    sticky_length = 0;
    sticky_sign = 0;
  endtask

  // Point the streams at a run of bricks and their particles; sources must be idle
  task automatic set_streams(input int brick_first, input int brick_count);
    @(negedge clk);
    brick_restart_index = brick_first * BEATS_PER_BRICK;
    brick_stop = (brick_first + brick_count) * BEATS_PER_BRICK;
    brick_restart = 1;
    part_restart_index = brick_first_particle[brick_first];
    part_stop = brick_first_particle[brick_first + brick_count];
    part_restart = 1;
    record_restart_index = brick_first_particle[brick_first];
    record_stop = brick_first_particle[brick_first + brick_count];
    record_restart = 1;
    @(negedge clk);
  endtask

  task automatic wait_done(input int limit, input string what);
    int start;
    start = cycle;
    @(negedge clk);
    while (record_next < record_stop || part_next < part_stop || brick_next < brick_stop) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: not done after %0d cycles: beats %0d of %0d, particles %0d of %0d, records %0d of %0d", what, limit, brick_next, brick_stop, part_next, part_stop, record_next, record_stop));
        return;
      end
      @(negedge clk);
    end
    wait_cycles(8);
  endtask

  task automatic start_run(input string case_name, input int watchdog);
    watchdog_cycles = watchdog;
    load_case(case_name);
    wait_cycles(10);
    @(posedge axi_clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    wait_cycles(8);
  endtask

  task automatic finish_run();
    wait_cycles(4);
    $display("run %s: %0d errors, largest latency %0d cycles", test_name, error_count, latency_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // Tests

  // Sustained workload: source always valid and sink always ready. Review
  // R2: a particle queue let particles wait past the latency limit, so the
  // latency is taken as the largest over every particle of the run.
  task automatic test_workload();
    real interval;
    int span;
    start_run("workload", 20000);
    set_streams(0, brick_total);
    set_enable(1);
    wait_done(15000, "workload");
    check_meta("workload end");
    expect_register(REG_STATUS, STATUS_ARMED, '1, "workload end STATUS");
    span = accept_cycle[particle_total - 1] - accept_cycle[0];
    interval = real'(span) / real'(particle_total - 1);
    if (span % (particle_total - 1) == 0)
      $display("FIGURE particle_interval_cycles %0d", span / (particle_total - 1));
    else
      $display("FIGURE particle_interval_cycles %0.3f", interval);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (interval > real'(INTERVAL))
      fail($sformatf("mean particle interval %0.3f cycles, the specification gives %0d", interval, INTERVAL));
  endtask

  // Whole case with both sources always valid
  task automatic test_plain(input string case_name);
    start_run(case_name, 20000);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    set_streams(0, brick_total);
    set_enable(1);
    wait_done(15000, case_name);
    check_meta({case_name, " end"});
    expect_register(REG_STATUS, STATUS_ARMED, '1, {case_name, " end STATUS"});
  endtask

  // Sticky error bits brick by brick, then the clear command
  task automatic test_malformed();
    start_run("malformed", 20000);
    set_enable(1);
    for (int brick = 0; brick < brick_total; brick++) begin
      set_streams(brick, 1);
      wait_done(3000, $sformatf("malformed brick %0d", brick));
      check_counters($sformatf("after brick %0d", brick));
      expect_register(REG_STATUS, STATUS_ARMED | (sticky_length ? STATUS_LENGTH : 0) | (sticky_sign ? STATUS_SIGN : 0), '1, $sformatf("STATUS after brick %0d", brick));
    end
    check_meta("malformed end");
    if (!sticky_length || !sticky_sign)
      fail("the malformed case sets no length or no sign error");

    // clear, then the errors of one brick again
    write_register(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear");
    wait_cycles(8);
    clear_counts();
    check_counters("after clear");
    expect_register(REG_STATUS, STATUS_ARMED, '1, "STATUS after clear");
    for (int brick = 0; brick < brick_total; brick++) begin
      if (brick_length_error[brick] || brick_sign_error[brick]) begin
        set_streams(brick, 1);
        wait_done(3000, $sformatf("malformed brick %0d again", brick));
        check_counters($sformatf("after brick %0d again", brick));
        break;
      end
    end
  endtask

  // Review R1: the field port presents a record for one cycle and the
  // registered ready of that cycle decides. A sink that raises ready only
  // after it has seen valid never received a record before that fix, and a
  // sink that drops ready after a presenting cycle lost one.
  task automatic test_backpressure();
    int phase;
    start_run("mixed", 40000);
    brick_percent = 60;
    part_percent = 50;
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    set_streams(0, brick_total);
    set_enable(1);
    phase = 0;
    while (record_next < record_stop && cycle < 35000) begin
      @(negedge clk);
      if (record_next * 6 >= particle_total * (phase + 1)) begin
        phase++;
        case (phase)
          1: sink_mode = SINK_AFTER_VALID;
          2: begin
            sink_mode = SINK_LATE;
            sink_late_max = 10;
          end
          3: sink_mode = SINK_DROP_AFTER;
          4: begin
            sink_mode = SINK_RANDOM;
            sink_percent = 10;
          end
          default: begin
            // A sink slower than the latency bound assumes: records queue
            // up, and admission must still hold two outstanding at most.
            latency_check_on = 0;
            sink_mode = SINK_LATE;
            sink_late_max = 90;
          end
        endcase
      end
    end
    wait_done(30000, "backpressure");
    check_meta("backpressure end");
  endtask

  // Registers, strobes, error responses and write orders
  task automatic test_axi();
    logic [31:0] value;
    logic [7:0] counter_address [4];
    logic [7:0] bad_address [10];
    counter_address = '{REG_PARTICLES, REG_FIELDS, REG_RANGE, REG_BRICKS};
    bad_address = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h0D, 8'h1F};
    start_run("edges", 20000);

    // reset values
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after reset");
    expect_register(REG_COMMAND, 32'h0, '1, "COMMAND reads 0");
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after reset");
    for (int index = 0; index < 4; index++)
      expect_register(counter_address[index], 32'h0, '1, "counter after reset");

    // unmapped and misaligned addresses
    foreach (bad_address[index]) begin
      read_register(bad_address[index], SLVERR, value, $sformatf("read of %h", bad_address[index]));
      if (value !== 32'h0)
        fail($sformatf("read of %h returned %h with SLVERR, expected 0", bad_address[index], value));
      write_register(bad_address[index], 32'hFFFF_FFFF, 4'hF, SLVERR, $sformatf("write to %h", bad_address[index]));
    end
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after misaligned writes");

    // read-only registers
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to STATUS");
    write_register(REG_PARTICLES, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to PARTICLES");
    write_register(REG_FIELDS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to FIELDS");
    write_register(REG_RANGE, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to RANGE");
    write_register(REG_BRICKS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to BRICKS");
    write_register(REG_ID, 32'h0, 4'hF, SLVERR, "write to ID");
    expect_register(REG_ID, ID_VALUE, '1, "ID after write");
    for (int index = 0; index < 4; index++)
      expect_register(counter_address[index], 32'h0, '1, "counter after write");
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after write");

    // byte strobes on CONTROL, each write order
    for (int order = 0; order < 3; order++) begin
      axi_access(1, REG_CONTROL, 32'hFFFF_FFFF, 4'hE, write_order_t'(order), 0);
      if (result_response !== OKAY)
        fail($sformatf("CONTROL write with strobe 1110 in order %0d answered %b", order, result_response));
      expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after strobe 1110");
      axi_access(1, REG_CONTROL, 32'hFFFF_FFFF, 4'h1, write_order_t'(order), 0);
      if (result_response !== OKAY)
        fail($sformatf("CONTROL write with strobe 0001 in order %0d answered %b", order, result_response));
      expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after strobe 0001");
      axi_access(1, REG_CONTROL, 32'h0, 4'h0, write_order_t'(order), 0);
      expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after strobe 0000");
      axi_access(1, REG_CONTROL, 32'hFFFF_FFFE, 4'hF, write_order_t'(order), 0);
      expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after clearing bit 0");
    end

    // traffic with counters read on the way
    set_streams(0, brick_total);
    axi_access(1, REG_CONTROL, 32'h1, 4'h1, ORDER_DATA_FIRST, 0);
    while (accept_events == 0)
      @(negedge clk);
    wait_cycles(3);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_ARMED, STATUS_BUSY | STATUS_ARMED, "STATUS busy with a particle in flight");
    // A read that samples at edge V counts every event up to V - 4 and none after V
    while (record_next < record_stop && cycle < 15000) begin
      for (int index = 0; index < 4; index++) begin
        int low;
        int high;
        read_register(counter_address[index], OKAY, value, "counter in traffic");
        case (index)
          0: begin
            low = particles_at[(result_rise_cycle - 4) % 64];
            high = particles_at[result_rise_cycle % 64];
          end
          1: begin
            low = fields_at[(result_rise_cycle - 4) % 64];
            high = fields_at[result_rise_cycle % 64];
          end
          2: begin
            low = range_at[(result_rise_cycle - 4) % 64];
            high = range_at[result_rise_cycle % 64];
          end
          default: begin
            low = bricks_at[(result_rise_cycle - 4) % 64];
            high = bricks_at[result_rise_cycle % 64];
          end
        endcase
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("counter %h reads %0d with rvalid rising at cycle %0d, expected %0d to %0d", counter_address[index], value, result_rise_cycle, low, high));
      end
      wait_cycles($urandom_range(5, 40));
    end
    wait_done(15000, "axi traffic");
    check_meta("axi traffic end");

    // COMMAND strobes and data
    write_register(REG_COMMAND, 32'h1, 4'hE, OKAY, "clear with strobe 1110");
    write_register(REG_COMMAND, 32'h0, 4'hF, OKAY, "clear with data 0");
    wait_cycles(8);
    check_meta("after COMMAND without bit 0");
    write_register(REG_COMMAND, 32'hFFFF_FFFF, 4'hF, OKAY, "clear");
    wait_cycles(8);
    clear_counts();
    check_counters("after clear");
    expect_register(REG_COMMAND, 32'h0, '1, "COMMAND reads 0 after clear");
    expect_register(REG_CONTROL, 32'h1, '1, "CONTROL keeps enable over a clear");
  endtask

  // Release of the core reset. The reset ends at clk edge 2 after rst_n
  // rises, and only a sample of enable low from edge 3 on counts towards
  // arming. With enable 0 before the reset, a write of enable 1 that takes
  // effect at edge 2 or earlier leaves the core disarmed, and one at edge
  // W = 3 arms it at W+1 with brick_in_ready high from W+2.
  task automatic core_release_trial(input int offset);
    int fall_cycle;
    int rise_cycle;
    int latency;
    int start_cycle;
    int write_cycle;
    int brick_ready_cycle;
    bit part_ready_seen;
    bit armed;

    // enable low, and the write latency of this order
    axi_access(1, REG_CONTROL, 32'h0, 4'hF, ORDER_TOGETHER, 0);
    if (!result_response_taken || !result_raised || result_response !== OKAY)
      fail($sformatf("release trial %0d: enable 0 write failed", offset));
    latency = result_rise_cycle - axi_start_cycle;
    wait_cycles(4);

    // reset placed so that bvalid rises at edge offset
    @(posedge axi_clk);
    fall_cycle = cycle;
    rst_n <= 1'b0;
    rise_cycle = fall_cycle + 4;
    while (rise_cycle + offset - latency - 2 <= fall_cycle)
      rise_cycle += 2;
    if ((rise_cycle + offset - fall_cycle) % 2 != 0)
      rise_cycle++;
    start_cycle = rise_cycle + offset - latency;
    brick_ready_cycle = 0;
    part_ready_seen = 0;
    fork
      // The pin rises at a falling edge, because a change made at a rising
      // edge is already seen by the flops at that edge.
      begin
        while (cycle < rise_cycle)
          @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        while (cycle < start_cycle - 2)
          @(negedge clk);
        axi_access(1, REG_CONTROL, 32'h1, 4'hF, ORDER_TOGETHER, 0);
      end
      begin
        while (cycle < rise_cycle + offset + 24) begin
          @(negedge clk);
          if (brick_in_ready && brick_ready_cycle == 0)
            brick_ready_cycle = cycle;
          if (part_in_ready)
            part_ready_seen = 1;
        end
      end
    join
    write_cycle = result_rise_cycle - rise_cycle;
    armed = offset >= 3;
    $display("release trial %0d: reset %0d to %0d, enable write at edge %0d, brick_in_ready from edge %0d", offset, fall_cycle, rise_cycle, write_cycle, brick_ready_cycle == 0 ? 0 : brick_ready_cycle - rise_cycle);

    // placement of the write
    if (!result_response_taken || !result_raised || result_response !== OKAY)
      fail($sformatf("release trial %0d: enable 1 write failed", offset));
    else if (write_cycle != offset)
      fail($sformatf("release trial %0d: enable write took effect at clk edge %0d after rst_n rose, placed for %0d", offset, write_cycle, offset));

    // ready edges
    if (part_ready_seen)
      fail($sformatf("release trial %0d: part_in_ready high with no half loaded", offset));
    if (!armed && brick_ready_cycle != 0)
      fail($sformatf("release trial %0d: brick_in_ready high from clk edge %0d, but enable was never sampled low after the reset ended at edge 2", offset, brick_ready_cycle - rise_cycle));
    if (armed && brick_ready_cycle != result_rise_cycle + 2)
      fail($sformatf("release trial %0d: brick_in_ready high from clk edge %0d, expected %0d (W+2)", offset, brick_ready_cycle == 0 ? 0 : brick_ready_cycle - rise_cycle, offset + 2));

    // STATUS over AXI
    expect_register(REG_STATUS, armed ? STATUS_ARMED : 32'h0, '1, $sformatf("STATUS after release trial %0d", offset));
  endtask

  // Core reset alone in mid-traffic at the minimum length. Review S3: the
  // loader restarted its beat count in mid-stream, so both readies now stay
  // low until enable is seen low and then high, and the streams restart at
  // a brick boundary.
  task automatic test_reset_core();
    int restart_brick;
    logic [31:0] value;
    start_run("mixed", 30000);
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    write_register(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear before traffic");
    set_streams(0, brick_total);
    set_enable(1);

    // mid-brick, with a particle just accepted
    while (brick_next < 2 * BEATS_PER_BRICK + 100 && brick_next < beat_total - 200)
      @(negedge clk);
    begin
      int seen;
      seen = accept_events;
      while (accept_events == seen && record_next < record_stop)
        @(negedge clk);
    end
    wait_cycles(9);
    restart_brick = particle_brick[part_next < particle_total ? part_next : particle_total - 1];
    $display("core reset at cycle %0d: beat %0d, particle %0d, record %0d, restart at brick %0d", cycle, brick_next, part_next, record_next, restart_brick);

    @(posedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    brick_restart_index = restart_brick * BEATS_PER_BRICK;
    brick_stop = beat_total;
    brick_restart = 1;
    part_restart_index = brick_first_particle[restart_brick];
    part_stop = particle_total;
    part_restart = 1;
    record_restart_index = brick_first_particle[restart_brick];
    record_stop = particle_total;
    record_restart = 1;
    @(negedge clk);
    disarmed = 1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // AXI access in the first cycle after the reset ends
    @(negedge clk);
    read_register(REG_PARTICLES, OKAY, value, "first access after core reset");
    if (value !== 32'h0)
      fail($sformatf("PARTICLES reads %0d after a core reset", value));
    check_counters("after core reset");
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after core reset, enable still high");
    set_enable(0);
    wait_cycles(6);
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after enable cleared");
    wait_cycles(20);
    disarmed = 0;
    set_enable(1);
    wait_done(20000, "after core reset");
    check_counters("reset_core end");
    if (count_particles != particle_total - brick_first_particle[restart_brick] || count_bricks != brick_total - restart_brick)
      fail($sformatf("after the restart %0d particles and %0d bricks were counted", count_particles, count_bricks));

    // release edge of the core reset, with the streams idle
    core_release_trial(1);
    core_release_trial(2);
    core_release_trial(3);
  endtask

  // Review R4: an AXI reset alone drops enable, and a particle accepted for a
  // brick that had not arrived never started. Particles are now accepted
  // only for a loaded brick and enable stops the loader between bricks only.
  // Review R5: a reset of one side alone made a phantom clear, so the clear
  // before traffic leaves the command toggle odd when the AXI reset hits.
  task automatic test_reset_axi();
    int assert_cycle;
    int release_cycle = 0;
    int accepted_then;
    logic [31:0] value;
    start_run("mixed", 30000);
    write_register(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear before traffic");
    set_streams(0, brick_total);
    set_enable(1);

    // mid-brick, with a particle just accepted
    while (!(brick_next >= BEATS_PER_BRICK && brick_next % BEATS_PER_BRICK > 150 && brick_next % BEATS_PER_BRICK < 300 && accept_events > 0 && cycle - last_accept_cycle < 4)) begin
      if (brick_next >= beat_total - 1) begin
        fail("no mid-brick point with a particle in flight");
        return;
      end
      @(negedge clk);
    end
    wait_cycles(5);
    $display("AXI reset at cycle %0d: beat %0d, particle %0d, record %0d", cycle, brick_next, part_next, record_next);

    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    assert_cycle = cycle;
    fork
      begin
        // read offered during the reset, taken in the first cycle after it
        wait_cycles(2);
        axi_access(0, REG_CONTROL, '0, '0, ORDER_TOGETHER, 1);
        if (!result_response_taken || result_response !== OKAY || result_data !== 32'h0)
          fail($sformatf("first read after the AXI reset: response %b data %h, expected CONTROL 0", result_response, result_data));
      end
      // The pin rises at a falling clk edge, so that axi_clk edge 1 is
      // the next rising edge and not the one at which it was set.
      begin
        repeat (4) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n <= 1'b1;
        release_cycle = cycle;
      end

      // Release of the AXI reset. The reset ends at axi_clk edge 2, the
      // three readies rise at edge 3 and the held read is taken at edge 4.
      begin
        while (release_cycle == 0)
          @(negedge clk);
        while (cycle < release_cycle + 6) begin
          @(negedge clk);
          if (cycle <= release_cycle + 4 && (s_axi_awready || s_axi_wready || s_axi_arready))
            fail($sformatf("AXI ready high after axi_clk edge %0d of the release, before edge 3", (cycle - release_cycle) / 2));
        end
        if (!s_axi_awready || !s_axi_wready || !s_axi_arready)
          fail($sformatf("after axi_clk edge 3 of the release awready %b, wready %b, arready %b, expected all high", s_axi_awready, s_axi_wready, s_axi_arready));
        if (!s_axi_arvalid)
          fail("the read offered during the AXI reset was not held until edge 4");
      end
      begin
        while (cycle < assert_cycle + 8)
          @(negedge clk);
        admission_blocked = 1;
        brick_limit = (brick_next + BEATS_PER_BRICK - 1) / BEATS_PER_BRICK * BEATS_PER_BRICK;
        brick_limit_on = 1;
      end
    join
    accepted_then = part_next;

    // every accepted particle completes and the loader finishes its brick
    wait_cycles(900);
    if (brick_next != brick_limit)
      fail($sformatf("the loader stopped at beat %0d, the brick in progress ends at %0d", brick_next, brick_limit));
    if (record_next != part_next)
      fail($sformatf("%0d particles accepted, %0d records delivered after the AXI reset", part_next, record_next));
    if (part_next != accepted_then)
      fail("a particle was accepted while enable was low");
    check_counters("after AXI reset");
    expect_register(REG_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_BUSY, "STATUS after AXI reset");
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after AXI reset");

    admission_blocked = 0;
    brick_limit_on = 0;
    set_enable(1);
    wait_done(20000, "after AXI reset");
    check_meta("reset_axi end");
  endtask

  // Both resets from a random start state, then the clear command with a
  // reset asserted in each cycle of its crossing between the clocks. Review
  // R5: both ends of the toggle are cleared by either reset, so no phantom
  // clear appears and every count is kept or cleared as the reset says.
  task automatic test_reset_both();
    int brick;
    int starts_before;
    int reset_cycle;
    bit write_raised;
    int write_effect;
    int kept [4];
    int read_back [4];
    logic [31:0] value;
    logic [7:0] counter_address [4];
    counter_address = '{REG_PARTICLES, REG_FIELDS, REG_RANGE, REG_BRICKS};
    watchdog_cycles = 60000;
    load_case("mixed");

    // random inputs with both resets released
    chaos = 1;
    wait_cycles(40);
    // The transfer at the edge that asserts the resets belongs to the random
    // phase. The stream monitor can run before or after this process at that
    // edge, so it is told the edge's cycle and judges only from the next one.
    @(posedge axi_clk);
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    chaos = 0;
    chaos_end_cycle = cycle;
    fork
      begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        axi_rst_n <= 1'b1;
      end
      begin
        @(negedge clk);
        brick_restart_index = 0;
        brick_stop = 0;
        brick_restart = 1;
        part_restart_index = 0;
        part_stop = 0;
        part_restart = 1;
        record_restart_index = 0;
        record_stop = 0;
        record_restart = 1;
        wait_cycles(2);
        checks_on = 1;
        axi_checks_on = 1;
      end
    join
    wait_cycles(6);
    check_counters("after both resets");
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after both resets");
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after both resets");
    set_enable(1);

    brick = 0;
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        string what;
        string which;
        which = "both";
        if (kind == RESET_CORE)
          which = "core";
        if (kind == RESET_AXI)
          which = "AXI";
        what = $sformatf("clear with %s reset %0d cycles after the write starts", which, offset);

        // known zero, then traffic
        write_register(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear");
        wait_cycles(6);
        clear_counts();
        set_streams(brick, 1);
        brick = (brick + 1) % brick_total;
        wait_done(3000, what);
        check_counters({what, ", before"});
        kept = '{count_particles, count_fields, count_range, count_bricks};

        // clear command and reset together
        starts_before = axi_starts;
        fork
          axi_access(1, REG_COMMAND, 32'h1, 4'h1, ORDER_TOGETHER, 0);
          begin
            @(negedge clk);
            while (axi_starts == starts_before)
              @(negedge clk);
            while (cycle < axi_start_cycle + offset)
              @(posedge clk);
            reset_cycle = cycle;
            if (kind != RESET_AXI)
              rst_n <= 1'b0;
            if (kind != RESET_CORE)
              axi_rst_n <= 1'b0;
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
            repeat (4) @(posedge clk);
            axi_rst_n <= 1'b1;
          end
        join
        write_raised = result_raised;
        write_effect = result_rise_cycle - reset_cycle;
        if (kind == RESET_CORE && (!result_response_taken || result_response !== OKAY))
          fail({what, ": the write did not complete"});
        wait_cycles(8);
        for (int index = 0; index < 4; index++) begin
          read_register(counter_address[index], OKAY, value, what);
          read_back[index] = value;
        end

        // The write takes effect where bvalid rises and the clear three
        // clk edges later; a reset between the two may keep or clear.
        if (kind == RESET_AXI)
          $display("%s: write in effect %0d (%0d cycles before the reset), counters read %0d %0d %0d %0d", what, write_raised, -write_effect, read_back[0], read_back[1], read_back[2], read_back[3]);
        for (int index = 0; index < 4; index++) begin
          if (kind != RESET_AXI) begin
            if (read_back[index] != 0)
              fail($sformatf("%s: counter %h reads %0d after a core reset", what, counter_address[index], read_back[index]));
          end else if (!write_raised || write_effect > 0) begin
            if (read_back[index] != kept[index])
              fail($sformatf("%s: counter %h reads %0d, the write never took effect, expected %0d (phantom clear)", what, counter_address[index], read_back[index], kept[index]));
          end else if (write_effect <= -3) begin
            if (read_back[index] != 0)
              fail($sformatf("%s: counter %h reads %0d after a clear that took effect", what, counter_address[index], read_back[index]));
          end else begin
            if (read_back[index] != 0 && read_back[index] != kept[index])
              fail($sformatf("%s: counter %h reads %0d, expected %0d or 0", what, counter_address[index], read_back[index], kept[index]));
          end
        end
        if (kind == RESET_CORE)
          expect_register(REG_STATUS, 32'h0, STATUS_ARMED, {what, ", armed after a core reset with enable high"});

        // restart: enable low then high
        set_enable(0);
        set_enable(1);
      end
    end

    // last brick and counts after the final clear
    write_register(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear");
    wait_cycles(6);
    clear_counts();
    set_streams(0, brick_total);
    wait_done(20000, "reset_both end");
    check_meta("reset_both end");
  endtask

  // Review S1: a registered ready held high took B, offered right after A
  // to an idle engine, before it was reserved. Review S2: a sink that raises
  // ready late, and holds it until the transfer, never stops the engine.
  task automatic test_two_offers();
    start_run("workload", 30000);
    brick_restart_index = 0;
    brick_stop = 2 * BEATS_PER_BRICK;
    brick_restart = 1;
    record_restart_index = 0;
    record_stop = particle_total;
    record_restart = 1;
    set_enable(1);
    while (brick_next < brick_stop)
      @(negedge clk);
    wait_cycles(20);
    expect_register(REG_STATUS, STATUS_ARMED | STATUS_HALF0 | STATUS_HALF1, '1, "STATUS with both halves loaded");
    check_counters("two bricks loaded");

    // A and B
    @(negedge clk);
    part_restart_index = 0;
    part_stop = 2;
    part_restart = 1;
    while (record_next < 2)
      @(negedge clk);
    $display("A accepted at %0d, B at %0d, latencies %0d and %0d", accept_cycle[0], accept_cycle[1], latency_of[0], latency_of[1]);
    if (accept_cycle[1] - accept_cycle[0] < INTERVAL)
      fail($sformatf("B accepted %0d cycles after A", accept_cycle[1] - accept_cycle[0]));

    // late sink for the rest of the case
    sink_mode = SINK_LATE;
    sink_late_max = 12;
    @(negedge clk);
    part_stop = particle_total;
    brick_stop = beat_total;
    wait_done(20000, "two_offers late sink");
    check_meta("two_offers end");
  endtask

  // Resets asserted while a handshake output is high. Each pin falls at a
  // falling clk edge, inside the cycle in which the output is high, so a
  // transfer of that cycle may complete at the next rising edge. From that
  // first edge of its clock on, every ready and valid output of the logic in
  // reset must be low.
  int reset_trial = 0;
  int stream_start_parity [5] = '{default: 0};
  int stream_trial_brick = 0;
  bit interval_point_seen [INTERVAL];
  string trials_with_output_high = "";

  function automatic string stream_target_name(input stream_target_t target);
    case (target)
      AT_RECORD_STALLED: return "record presented, sink stalling";
      AT_RECORD_TAKEN: return "record presented, sink ready";
      AT_PART_READY_IDLE: return "part_in_ready high, no particle offered";
      AT_PART_READY_OFFERED: return "part_in_ready high, particle offered";
      default: return "brick_in_ready high in mid-brick";
    endcase
  endfunction

  function automatic string axi_target_name(input axi_target_t target);
    case (target)
      AT_AXI_IDLE: return "awready, wready and arready high, nothing offered";
      AT_AXI_WRITE: return "awready and wready high, address and data offered";
      AT_AXI_READ: return "arready high, read address offered";
      AT_BVALID_STALLED: return "bvalid high, bready low";
      AT_BVALID_TAKEN: return "bvalid high, bready high";
      AT_RVALID_STALLED: return "rvalid high, rready low";
      default: return "rvalid high, rready high";
    endcase
  endfunction

  // Called at the falling clk edge at which the pins fall. The core reset is
  // held for 5 clk cycles and the AXI reset for 5 axi_clk cycles.
  task automatic reset_and_judge(input reset_kind_t kind, input string what);
    bit core;
    bit axi;
    bit axi_edge_passed;
    bit core_reported;
    bit axi_reported;
    core = kind != RESET_AXI;
    axi = kind != RESET_CORE;
    if (core)
      rst_n <= 1'b0;
    if (axi)
      axi_rst_n <= 1'b0;
    axi_edge_passed = 0;
    core_reported = 0;
    axi_reported = 0;
    for (int edge_count = 1; edge_count <= (axi ? 10 : 5); edge_count++) begin
      @(negedge clk);
      // axi_clk is high at a falling clk edge only after one of its own rising edges
      if (axi_clk)
        axi_edge_passed = 1;
      if (core && edge_count == 1)
        disarmed = 1;
      if (core && !core_reported && (brick_in_ready || part_in_ready || field_out_valid)) begin
        if (!axi_reported)
          trials_with_output_high = $sformatf("%s %0d", trials_with_output_high, reset_trial);
        core_reported = 1;
        fail($sformatf("%s: brick_in_ready %b, part_in_ready %b, field_out_valid %b after clk edge %0d of the core reset", what, brick_in_ready, part_in_ready, field_out_valid, edge_count));
      end
      if (axi && axi_edge_passed && !axi_reported && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        if (!core_reported)
          trials_with_output_high = $sformatf("%s %0d", trials_with_output_high, reset_trial);
        axi_reported = 1;
        fail($sformatf("%s: awready %b, wready %b, arready %b, bvalid %b, rvalid %b after the first axi_clk edge of the AXI reset", what, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (core && edge_count == 5)
        rst_n <= 1'b1;
    end
    if (axi)
      axi_rst_n <= 1'b1;
  endtask

  // Point the streams at two bricks from this falling edge on
  task automatic start_streams_now(input int brick_first);
    brick_restart_index = brick_first * BEATS_PER_BRICK;
    brick_stop = (brick_first + 2) * BEATS_PER_BRICK;
    brick_restart = 1;
    part_restart_index = brick_first_particle[brick_first];
    part_stop = brick_first_particle[brick_first + 2];
    part_restart = 1;
    record_restart_index = brick_first_particle[brick_first];
    record_stop = brick_first_particle[brick_first + 2];
    record_restart = 1;
  endtask

  task automatic stop_streams_now();
    brick_restart_index = 0;
    brick_stop = 0;
    brick_restart = 1;
    part_restart_index = 0;
    part_stop = 0;
    part_restart = 1;
    record_restart_index = 0;
    record_stop = 0;
    record_restart = 1;
  endtask

  // Core reset or both resets at the occurrence-th cycle in which the target
  // holds at a falling clk edge with axi_clk at the given level. Pulses and
  // presentations repeat every two cycles, so the level they meet is set by
  // the cycle in which the bricks start. The start that matched last time is
  // tried first, and the other one after the bricks have drained.
  task automatic stream_reset_trial(input reset_kind_t kind, input stream_target_t target, input bit axi_level, input int occurrence);
    string what;
    bit reached;
    int point;
    logic [121:0] presented;
    logic [31:0] value;
    reset_trial++;
    what = $sformatf("reset trial %0d (%s reset, %s, axi_clk %0d)", reset_trial, kind == RESET_CORE ? "core" : "both", stream_target_name(target), axi_level);
    reached = 0;
    for (int attempt = 0; attempt < 2 && !reached; attempt++) begin
      int start_level;
      int first;
      int seen;
      int wrong;
      int idle_pulses;
      int accepted_before;
      int start;
      start_level = stream_start_parity[target] ^ axi_level ^ attempt;
      sink_mode = target == AT_RECORD_STALLED ? SINK_STALL : SINK_ALWAYS;
      part_percent = 100;
      brick_percent = target == AT_BRICK_READY && kind == RESET_BOTH ? 60 : 100;
      first = stream_trial_brick;
      stream_trial_brick = (stream_trial_brick + 2) % (brick_total - 1);
      @(negedge clk);
      if (axi_clk != start_level)
        @(negedge clk);
      start_streams_now(first);
      accepted_before = accept_events;
      seen = 0;
      wrong = 0;
      idle_pulses = 0;
      start = cycle;
      while (!reached && wrong < 6 && cycle - start < 4000) begin
        bit hit;
        @(negedge clk);
        case (target)
          AT_RECORD_STALLED: hit = field_out_valid && !field_out_ready;
          AT_RECORD_TAKEN: hit = field_out_valid && field_out_ready;
          AT_PART_READY_IDLE: begin
            if (accept_events - accepted_before >= 2)
              part_percent = 0;
            hit = part_in_ready && !part_in_valid && part_percent == 0;
          end
          AT_PART_READY_OFFERED: begin
            // the source pauses after two particles and offers again after occurrence idle pulses
            hit = 0;
            if (accept_events - accepted_before >= 2 && idle_pulses < occurrence)
              part_percent = 0;
            if (part_percent == 0 && part_in_ready && !part_in_valid) begin
              idle_pulses++;
              if (idle_pulses >= occurrence)
                part_percent = 100;
            end else if (idle_pulses >= occurrence) begin
              hit = part_in_ready && part_in_valid;
            end
          end
          default: hit = brick_in_ready && brick_next >= (first + 1) * BEATS_PER_BRICK + 100 && brick_next % BEATS_PER_BRICK < 400;
        endcase
        if (hit && axi_clk != axi_level)
          wrong++;
        if (hit && axi_clk == axi_level) begin
          seen++;
          if (target == AT_PART_READY_OFFERED || seen >= occurrence)
            reached = 1;
        end
      end
      if (!reached) begin
        sink_mode = SINK_ALWAYS;
        part_percent = 100;
        brick_percent = 100;
        wait_done(6000, {what, ", draining before another start"});
      end else begin
        stream_start_parity[target] = start_level ^ axi_level;
      end
    end
    if (!reached) begin
      fail($sformatf("%s: the target was not reached from either start", what));
      return;
    end

    // the record presented now is the next one expected
    presented = {field_out_error, field_out_last, field_out_data};
    if ((target == AT_RECORD_STALLED || target == AT_RECORD_TAKEN) && presented !== expected_memory[record_next][121:0])
      fail($sformatf("%s: record %0d presented as %h, expected %h", what, record_next, presented, expected_memory[record_next][121:0]));
    point = -1;
    if (have_last_accept) begin
      point = cycle - last_accept_cycle;
      interval_point_seen[point % INTERVAL] = 1;
    end
    $display("%s at cycle %0d: %0d cycles after the last particle transfer, brick_in_valid %b, part_in_valid %b, field_out_ready %b", what, cycle, point, brick_in_valid, part_in_valid, field_out_ready);

    stop_streams_now();
    reset_and_judge(kind, what);
    wait_cycles(8);

    // the core restarts disarmed, with its counters cleared
    sink_mode = SINK_ALWAYS;
    part_percent = 100;
    brick_percent = 100;
    check_counters(what);
    expect_register(REG_STATUS, 32'h0, '1, {what, ", STATUS"});
    expect_register(REG_CONTROL, kind == RESET_CORE ? 32'h1 : 32'h0, '1, {what, ", CONTROL"});
    if (kind == RESET_CORE) begin
      set_enable(0);
      wait_cycles(8);
    end
    disarmed = 0;
    set_enable(1);
  endtask

  // AXI reset alone at a falling clk edge with axi_clk at the given level,
  // while the target holds. The master gives the request up, and the
  // protocol checks see that no response follows it.
  task automatic axi_reset_trial(input axi_target_t target, input bit axi_level);
    string what;
    bit reached;
    reset_trial++;
    what = $sformatf("reset trial %0d (AXI reset, %s, axi_clk %0d)", reset_trial, axi_target_name(target), axi_level);
    reached = 0;
    ready_wait_force = target == AT_BVALID_STALLED || target == AT_RVALID_STALLED ? 40 : 0;
    fork
      case (target)
        AT_AXI_IDLE: ;
        AT_AXI_WRITE, AT_BVALID_STALLED, AT_BVALID_TAKEN: axi_access(1, REG_CONTROL, 32'h1, 4'hF, ORDER_TOGETHER, 0);
        default: axi_access(0, REG_ID, '0, '0, ORDER_TOGETHER, 0);
      endcase
      begin
        int start;
        start = cycle;
        while (!reached && cycle - start < 100) begin
          @(negedge clk);
          if (axi_clk == axi_level) begin
            case (target)
              AT_AXI_IDLE: reached = s_axi_awready && s_axi_wready && s_axi_arready && !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid;
              AT_AXI_WRITE: reached = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
              AT_AXI_READ: reached = s_axi_arvalid && s_axi_arready;
              AT_BVALID_STALLED: reached = s_axi_bvalid && !s_axi_bready;
              AT_BVALID_TAKEN: reached = s_axi_bvalid && s_axi_bready;
              AT_RVALID_STALLED: reached = s_axi_rvalid && !s_axi_rready;
              default: reached = s_axi_rvalid && s_axi_rready;
            endcase
          end
        end
        if (!reached) begin
          fail($sformatf("%s: the target was not reached", what));
        end else begin
          $display("%s at cycle %0d", what, cycle);
          reset_and_judge(RESET_AXI, what);
        end
      end
    join
    ready_wait_force = -1;
    if (!reached)
      return;
    wait_cycles(8);

    // registers return to their reset values, the core keeps its state
    expect_register(REG_CONTROL, 32'h0, '1, {what, ", CONTROL"});
    expect_register(REG_STATUS, STATUS_ARMED, '1, {what, ", STATUS"});
    set_enable(1);
  endtask

  // Every reset at each handshake output that it governs
  task automatic test_reset_ports();
    int points;
    start_run("workload", 60000);
    set_enable(1);
    expect_register(REG_STATUS, STATUS_ARMED, '1, "STATUS armed, streams idle");

    // AXI reset alone, streams idle
    for (int target = AT_AXI_IDLE; target <= AT_RVALID_TAKEN; target++)
      for (int level = 0; level < 2; level++)
        axi_reset_trial(axi_target_t'(target), 1'(level));

    // core reset alone and both resets, at several points of the particle interval
    for (int target = AT_RECORD_STALLED; target <= AT_BRICK_READY; target++)
      for (int both = 0; both < 2; both++)
        for (int level = 0; level < 2; level++)
          stream_reset_trial(both ? RESET_BOTH : RESET_CORE, stream_target_t'(target), 1'(level), 1 + (3 * target + 2 * both + level) % 5);
    points = 0;
    foreach (interval_point_seen[index])
      points += int'(interval_point_seen[index]);
    $display("core resets met %0d of the %0d points of the particle interval", points, INTERVAL);
    if (trials_with_output_high != "")
      $display("reset trials with an output high after the first edge of its reset:%s", trials_with_output_high);
    if (points < 4)
      fail($sformatf("core resets met only %0d of the %0d points of the particle interval, at least 4 expected", points, INTERVAL));

    // the whole case after the last reset
    write_register(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear");
    wait_cycles(6);
    clear_counts();
    set_streams(0, brick_total);
    wait_done(20000, "reset_ports end");
    check_meta("reset_ports end");
  endtask


  // Run selection
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + 1000 * test_name.len()));
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    brick_in_valid = 1'b0;
    brick_in_data = '0;
    brick_in_last = 1'b0;
    part_in_valid = 1'b0;
    part_in_data = '0;
    part_in_last = 1'b0;
    field_out_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Power-on reset
    // Both pins start high and fall 10 ps later, ahead of the first clock
    // edge, so that the synchronizers see a falling edge. From a random
    // start, a pin held low since time zero clears them only at their first
    // clock edge, one edge later than the model above.
    if (test_name != "reset_both") begin
      #10ps;
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      wait_cycles(2);
      checks_on = 1;
      axi_checks_on = 1;
    end
    case (test_name)
      "workload": test_workload();
      "edges": test_plain("edges");
      "saturate": test_plain("saturate");
      // Review R3: an out-of-range last particle never released its half, or
      // walked outside the brick. Out-of-range particles, among them the last
      // and the only particle of a brick, are followed by more bricks.
      // Review R5: back-to-back out-of-range particles and the RANGE counter.
      "range": test_plain("range");
      "malformed": test_malformed();
      "backpressure": test_backpressure();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "two_offers": test_two_offers();
      "reset_ports": test_reset_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
