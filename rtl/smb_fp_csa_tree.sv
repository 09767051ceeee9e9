// Carry-save adder tree

module smb_fp_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST_COUNT = rows_at(LEVELS);

  // Every level turns each group of three rows into a sum row and a carry row
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    wire [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        wire [WIDTH-1:0] first = g_level[level-1].level_rows[3*group];
        wire [WIDTH-1:0] second = g_level[level-1].level_rows[3*group+1];
        wire [WIDTH-1:0] third = g_level[level-1].level_rows[3*group+2];
        assign level_rows[2*group] = first ^ second ^ third;
        assign level_rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < ABOVE - 3 * GROUPS; rest++) begin : g_rest
        assign level_rows[2*GROUPS+rest] = g_level[level-1].level_rows[3*GROUPS+rest];
      end
    end
  end

  // Rows are summed modulo 2**WIDTH, missing outputs are zero
  for (genvar output_row = 0; output_row < OUTPUTS; output_row++) begin : g_output
    if (output_row < LAST_COUNT) begin : g_row
      assign reduced[output_row] = g_level[LEVELS].level_rows[output_row];
    end else begin : g_zero
      assign reduced[output_row] = '0;
    end
  end

endmodule
