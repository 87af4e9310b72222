// ============================================================================
// pme_lane_tree.sv  Carry-save compression tree of 3:2 counters
// ============================================================================

module pme_lane_tree #(
  parameter int ROWS  = 19,
  parameter int WIDTH = 35
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Row counts per level
  function automatic int reduce(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count  = reduce(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int row_count(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : compress

    localparam int COUNT  = row_count(level);
    localparam int GROUPS = COUNT / 3;

    // 3:2 counters
    for (genvar group = 0; group < GROUPS; group++) begin : counter

      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = level_rows[level][3*group];
      assign y = level_rows[level][3*group + 1];
      assign z = level_rows[level][3*group + 2];

      assign level_rows[level+1][2*group]     = x ^ y ^ z;
      assign level_rows[level+1][2*group + 1] = ((x & y) | (x & z) | (y & z)) << 1;

    end

    // Rows left over
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : pass
      assign level_rows[level+1][row - GROUPS] = level_rows[level][row];
    end

    // Unused rows
    for (genvar row = reduce(COUNT); row < ROWS; row++) begin : unused
      assign level_rows[level+1][row] = '0;
    end

  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
