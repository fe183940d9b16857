// Carry-save reduction of ROWS equal-width rows to a sum row and a carry row. Each level groups the
// rows in threes into full-adder (3:2 counter) rows and passes the one or two left over on to the
// next level. All arithmetic is modulo 2^WIDTH, and constant or zero bits are left to synthesis.
module fgu_spline_counter_tree #(
  parameter int ROWS = 12,
  parameter int WIDTH = 40
) (
  input  logic [ROWS*WIDTH-1:0]  rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  function automatic int next_count(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int offset_at(int level);
    int count;
    int offset;
    count = ROWS;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset = offset + count;
      count = next_count(count);
    end
    return offset;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST = offset_at(LEVELS);
  localparam int TOTAL = LAST + count_at(LEVELS);

  // Rows of every level, level 0 first
  logic [TOTAL*WIDTH-1:0] partial;
  assign partial[ROWS*WIDTH-1:0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : level_rows
    localparam int COUNT = count_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int SOURCE = offset_at(level);
    localparam int TARGET = offset_at(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a = partial[(SOURCE + 3 * group) * WIDTH +: WIDTH];
      assign b = partial[(SOURCE + 3 * group + 1) * WIDTH +: WIDTH];
      assign c = partial[(SOURCE + 3 * group + 2) * WIDTH +: WIDTH];
      assign majority = (a & b) | (a & c) | (b & c);
      assign partial[(TARGET + 2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
      assign partial[(TARGET + 2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign partial[(TARGET + 2 * GROUPS + rest) * WIDTH +: WIDTH] = partial[(SOURCE + 3 * GROUPS + rest) * WIDTH +: WIDTH];
    end
  end

  assign sum = partial[LAST*WIDTH +: WIDTH];

  if (count_at(LEVELS) == 2) begin : two_rows
    assign carry = partial[(LAST + 1) * WIDTH +: WIDTH];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
