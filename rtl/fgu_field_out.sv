// Field output queue and port.
// Each finished particle's sums are rounded to 32-bit fields and queued with its
// tag, last and error bits in a two-entry queue. The head is presented with a
// one-cycle valid pulse, and the ready registered in that cycle tells one cycle
// later whether the record was taken or has to be presented again.
module fgu_field_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         done,
  input  logic         done_slot,
  input  logic [43:0]  acc_x,
  input  logic [43:0]  acc_y,
  input  logic [43:0]  acc_z,
  input  logic [47:0]  slot_tag,
  input  logic [1:0]   slot_last,
  input  logic [1:0]   slot_error,

  output logic         field_out_valid,
  input  logic         field_out_ready,
  output logic [119:0] field_out_data,
  output logic         field_out_last,
  output logic         field_out_error,

  output logic         delivered
);

  // rounding
  logic [31:0] field_x;
  logic [31:0] field_y;
  logic [31:0] field_z;

  fgu_field_round u_round_x (
    .acc   (acc_x),
    .field (field_x)
  );

  fgu_field_round u_round_y (
    .acc   (acc_y),
    .field (field_y)
  );

  fgu_field_round u_round_z (
    .acc   (acc_z),
    .field (field_z)
  );

  // queue
  typedef struct packed {
    logic [119:0] data;
    logic         last;
    logic         error;
  } record_t;

  record_t    done_record;
  record_t    entry [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;

  assign done_record.data = {slot_tag[24*done_slot +: 24], field_z, field_y, field_x};
  assign done_record.last = slot_last[done_slot];
  assign done_record.error = slot_error[done_slot];

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic    write;
    logic    clk_entry;
    record_t stored;

    assign write = done & (write_pointer == 1'(index));

    fgu_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= done_record;
    end

    assign entry[index] = stored;
  end

  // port handshake
  // A presentation at cycle t is judged at t + 1 from the ready registered at t,
  // so valid can rise again at t + 2 at the earliest.
  logic    ready_seen;
  logic    presented;
  logic    taken;
  logic    present;
  record_t next_record;

  always_ff @(posedge clk) begin
    ready_seen <= field_out_ready;
  end

  assign taken = presented & ready_seen;
  assign delivered = taken;

  always_comb begin
    if (taken) begin
      present = ~field_out_valid & (count == 2'd2);
      next_record = entry[~read_pointer];
    end else begin
      present = ~field_out_valid & (count != 2'd0);
      next_record = entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_out_valid <= 1'b0;
      presented <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      field_out_valid <= present;
      presented <= field_out_valid;
      write_pointer <= write_pointer ^ done;
      read_pointer <= read_pointer ^ taken;
      count <= count + {1'b0, done} - {1'b0, taken};
    end
  end

  // port registers
  logic clk_port;
  logic load_port;

  assign load_port = present | rst;

  fgu_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (load_port),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port) begin
    field_out_data <= next_record.data;
  end

  always_ff @(posedge clk_port) begin
    if (rst) begin
      field_out_last <= 1'b0;
      field_out_error <= 1'b0;
    end else begin
      field_out_last <= next_record.last;
      field_out_error <= next_record.error;
    end
  end

endmodule
