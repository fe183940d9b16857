// Counter tree that reduces ROWS rows to at most OUT_ROWS rows in carry-save form.
// Each level takes the rows four at a time into 4:2 compressors, a group of three
// left over goes into 3:2 counters and one or two left over pass to the next level.
// Rows are full width; zero bits of narrow rows fold away in synthesis. The levels
// follow the counter pyramid of "Operating logical schemes", chapter 4, sections
// 4.2 and 4.3.3, with the last two rows left for one carry-propagate adder.
module fgu_carry_save_tree #(
  parameter int WIDTH = 40,
  parameter int ROWS = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS*WIDTH-1:0] rows_out
);

  function automatic int next_rows(int count);
    if (count <= 2)
      return count;
    return 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = next_rows(count);
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS && count > 2) begin
      count = next_rows(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_at(LEVELS);

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  // tree inputs
  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level_rows[0][r] = rows_in[r*WIDTH +: WIDTH];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_at(l);
    localparam int GROUPS = IN_ROWS / 4;
    localparam int LEFT = IN_ROWS % 4;
    localparam int NEXT_ROWS = rows_at(l + 1);

    // 4:2 compressors
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      fgu_compressor_4to2 #(.WIDTH(WIDTH)) u_compressor (
        .in_a  (level_rows[l][4*g]),
        .in_b  (level_rows[l][4*g+1]),
        .in_c  (level_rows[l][4*g+2]),
        .in_d  (level_rows[l][4*g+3]),
        .sum   (level_rows[l+1][2*g]),
        .carry (level_rows[l+1][2*g+1])
      );
    end

    // rows left over
    if (LEFT == 3) begin : g_counter
      fgu_compressor_3to2 #(.WIDTH(WIDTH)) u_counter (
        .in_a  (level_rows[l][4*GROUPS]),
        .in_b  (level_rows[l][4*GROUPS+1]),
        .in_c  (level_rows[l][4*GROUPS+2]),
        .sum   (level_rows[l+1][2*GROUPS]),
        .carry (level_rows[l+1][2*GROUPS+1])
      );
    end
    else begin : g_pass
      for (genvar r = 0; r < LEFT; r++) begin : g_row
        assign level_rows[l+1][2*GROUPS+r] = level_rows[l][4*GROUPS+r];
      end
    end

    // unused entries of the next level
    for (genvar r = NEXT_ROWS; r < ROWS; r++) begin : g_unused
      assign level_rows[l+1][r] = '0;
    end
  end

  // tree outputs, zero where the tree ends with fewer rows
  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_output
    if (r < FINAL_ROWS) begin : g_row
      assign rows_out[r*WIDTH +: WIDTH] = level_rows[LEVELS][r];
    end
    else begin : g_zero
      assign rows_out[r*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
