module ce_interp_compressor #(
  parameter int ROWS = 9,
  parameter int WIDTH = 34
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of levels of 3:2 counters
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int OUT_ROWS = rows_after(level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = level_rows[level][3 * group];
      assign b = level_rows[level][3 * group + 1];
      assign c = level_rows[level][3 * group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_rows[level + 1][2 * group] = a ^ b ^ c;
      assign level_rows[level + 1][2 * group + 1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign level_rows[level + 1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = OUT_ROWS; row < ROWS; row++) begin : g_unused
      assign level_rows[level + 1][row] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
