// Carry-save reduction of a stack of rows to one sum and one carry row.
module csa_tree #(
  parameter int               ROWS       = 3,
  parameter int               WIDTH      = 16,
  parameter logic [WIDTH-1:0] CARRY_KEEP = '1   // bit i low: no carry enters bit i
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // LEVEL SIZES

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int OUTPUTS = rows_after(LEVELS);

  // FULL-ADDER LEVELS

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] bank;

    if (level == 0) begin : g_input
      assign bank = rows;
    end else begin : g_reduce
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;
        assign first = g_level[level-1].bank[3*group];
        assign second = g_level[level-1].bank[3*group+1];
        assign third = g_level[level-1].bank[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign bank[2*group] = first ^ second ^ third;
        assign bank[2*group+1] = (majority << 1) & CARRY_KEEP;
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign bank[2*GROUPS+row-3*GROUPS] = g_level[level-1].bank[row];
      end
    end
  end

  // OUTPUT ROWS

  assign sum = g_level[LEVELS].bank[0];

  if (OUTPUTS > 1) begin : g_carry
    assign carry = g_level[LEVELS].bank[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
