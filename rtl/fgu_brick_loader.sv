// Brick loader
//
// Each brick is 484 beats, and each beat goes out as two 64-bit words into two
// banks of the fill half, a cycle after the beat was seen in the port registers.
// The transfer of a cycle is known only one cycle later, so the next ready is
// decided for both outcomes of the current cycle, and it falls before beat 0
// when the cycle before has no empty half or run low. A beat 0 taken in a cycle
// with run low is seen a cycle late, and ready is low for one cycle before
// beat 1. The halves are filled in turn from half 0, and a brick that has
// started is always completed.
module fgu_brick_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         brick_in_valid,
  output logic         brick_in_ready,
  input  logic [127:0] brick_in_data,
  input  logic         brick_in_last,
  input  logic         run,
  input  logic [1:0]   release_half,
  output logic [3:0]   wr_en,
  output logic         wr_half,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic [1:0]   loaded,
  output logic         length_error,
  output logic         sign_error,
  output logic         brick_done
);

  localparam logic [8:0] FINAL_BEAT = 9'd483;

  // Port registers
  // The pins go straight into these flops, so they carry no reset. A beat
  // counts only together with ready_seen, which is reset.
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;

  always_ff @(posedge clk) begin
    port_valid <= brick_in_valid;
    port_data <= brick_in_data;
    port_last <= brick_in_last;
  end

  logic ready_seen;
  logic accepted;

  assign accepted = port_valid & ready_seen;

  // Beat counter
  logic [8:0] beat;
  logic       brick_end;
  logic       clk_count;

  assign brick_end = (beat == FINAL_BEAT);

  fgu_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (accepted | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (rst || brick_end) begin
      beat <= '0;
    end else begin
      beat <= beat + 9'd1;
    end
  end

  // Fill pointer
  logic fill_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b0;
    end else if (accepted && brick_end) begin
      fill_half <= ~fill_half;
    end
  end

  // Ready prediction
  // The beat that can arrive next is either beat n (nothing transferred in
  // this cycle) or beat n+1, where n counts the beats seen so far. Both must
  // be storable while ready is high now, and only beat n otherwise.
  logic next_is_first;
  logic next_is_final;
  logic next_fill_half;
  logic start_allowed;
  logic start_after_allowed;
  logic ready_next;

  assign next_is_first = accepted ? brick_end : (beat == 9'd0);
  assign next_is_final = accepted ? (beat == FINAL_BEAT - 9'd1) : brick_end;
  assign next_fill_half = fill_half ^ (accepted & brick_end);
  assign start_allowed = run & ~loaded[next_fill_half];
  assign start_after_allowed = run & ~loaded[~next_fill_half];
  assign ready_next = (~next_is_first | start_allowed) & (~brick_in_ready | ~next_is_final | start_after_allowed);

  always_ff @(posedge clk) begin
    if (rst) begin
      brick_in_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      brick_in_ready <= ready_next;
      ready_seen <= brick_in_ready;
    end
  end

  // Beat checks
  logic [3:0] lane_bad;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bad[lane] = (port_data[32*lane+24 +: 8] != {8{port_data[32*lane+23]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      length_error <= 1'b0;
      sign_error <= 1'b0;
    end else begin
      length_error <= accepted & (port_last ^ brick_end);
      sign_error <= accepted & (|lane_bad);
    end
  end

  // Write register
  // Even quarters of a column go to banks 0 and 1, odd quarters to banks 2
  // and 3, and quarters 2 and 3 to the upper word of the column.
  logic        write_final;
  logic [47:0] word_low;
  logic [47:0] word_high;
  logic        clk_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 4'b0000;
      wr_half <= 1'b0;
      write_final <= 1'b0;
    end else begin
      wr_en <= {{2{accepted & beat[0]}}, {2{accepted & ~beat[0]}}};
      wr_half <= fill_half;
      write_final <= accepted & brick_end;
    end
  end

  fgu_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    wr_addr <= {beat[8:2], beat[1]};
    word_low <= {port_data[55:32], port_data[23:0]};
    word_high <= {port_data[119:96], port_data[87:64]};
  end

  assign wr_data = {16'b0, word_high, 16'b0, word_low, 16'b0, word_high, 16'b0, word_low};

  // Loaded flags
  // A half counts as loaded at the end of the cycle that writes beat 483.
  logic [1:0] half_filled;

  assign half_filled = {write_final & wr_half, write_final & ~wr_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 2'b00;
      brick_done <= 1'b0;
    end else begin
      loaded <= (loaded & ~release_half) | half_filled;
      brick_done <= write_final;
    end
  end

endmodule
