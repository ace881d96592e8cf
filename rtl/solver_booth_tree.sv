// Radix-4 Booth partial products of a signed product and one addend row, reduced to carry-save form.
module solver_booth_tree #(
  parameter int A_WIDTH = 38,
  parameter int B_WIDTH = 24,
  parameter int P_WIDTH = 54
) (
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [B_WIDTH-1:0] multiplier,
  input  logic               negate,
  input  logic [P_WIDTH-1:0] addend,
  output logic [P_WIDTH-1:0] bias,
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry
);

  // sum + carry = (negate ? -1 : 1) * multiplicand * multiplier + addend - bias,
  // modulo 2^P_WIDTH, with both operands in two's complement and B_WIDTH even.
  // The addend row also carries the sign correction of the rows, so a plain
  // product takes addend = bias, and product + x takes x + bias. The last
  // digit's correction bit goes into the addend row at bit B_WIDTH - 2, so an
  // addend with that bit set needs a multiplier that fits in B_WIDTH - 2 bits
  // (its top digit is then zero and has no correction).

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

  // SIZES OF THE REDUCTION LEVELS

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

  // Each row carries its sign as an inverted top bit, which adds
  // 2^(A_WIDTH + 2i). The bias is minus the sum of these.
  function automatic logic [P_WIDTH-1:0] sign_bias();
    logic [P_WIDTH-1:0] total;
    logic [P_WIDTH-1:0] term;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      term = '0;
      if (A_WIDTH + 2 * digit < P_WIDTH) begin
        term[A_WIDTH + 2 * digit] = 1'b1;
      end
      total = total + term;
    end
    return ~total + 1'b1;
  endfunction

  assign bias = sign_bias();

  // BOOTH DIGITS

  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic low;
      logic middle;
      logic high;
      low = (digit == 0) ? 1'b0 : multiplier[2 * digit - 1];
      middle = multiplier[2 * digit];
      high = multiplier[2 * digit + 1];
      digit_one[digit] = middle ^ low;
      digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
      digit_negative[digit] = (high ^ negate) & (digit_one[digit] | digit_two[digit]);
    end
  end

  // PARTIAL PRODUCT ROWS

  logic [P_WIDTH-1:0] partial [ROWS];

  logic [A_WIDTH:0] single;
  logic [A_WIDTH:0] double;

  assign single = {multiplicand[A_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [A_WIDTH:0] chosen;
      logic [A_WIDTH:0] signed_row;
      chosen = ({(A_WIDTH + 1){digit_one[digit]}} & single) | ({(A_WIDTH + 1){digit_two[digit]}} & double);
      signed_row = chosen ^ {(A_WIDTH + 1){digit_negative[digit]}};
      partial[digit] = '0;
      for (int bit_index = 0; bit_index <= A_WIDTH; bit_index++) begin
        if (2 * digit + bit_index < P_WIDTH) begin
          partial[digit][2 * digit + bit_index] = (bit_index == A_WIDTH) ? ~signed_row[bit_index] : signed_row[bit_index];
        end
      end
      if (digit > 0) begin
        partial[digit][2 * digit - 2] = digit_negative[digit - 1];
      end
    end
    partial[DIGITS] = addend;
    partial[DIGITS][2 * DIGITS - 2] = addend[2 * DIGITS - 2] | digit_negative[DIGITS - 1];
  end

  // CARRY-SAVE REDUCTION

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [P_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_first
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = partial[index];
      end
    end else begin : g_reduce
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [P_WIDTH-1:0] first;
        logic [P_WIDTH-1:0] second;
        logic [P_WIDTH-1:0] third;
        logic [P_WIDTH-2:0] majority;
        assign first = g_level[level-1].row[3 * group];
        assign second = g_level[level-1].row[3 * group + 1];
        assign third = g_level[level-1].row[3 * group + 2];
        assign majority = (first[P_WIDTH-2:0] & second[P_WIDTH-2:0])
                        | (first[P_WIDTH-2:0] & third[P_WIDTH-2:0])
                        | (second[P_WIDTH-2:0] & third[P_WIDTH-2:0]);
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = {majority, 1'b0};
      end

      for (genvar index = 3 * GROUPS; index < INPUTS; index++) begin : g_pass
        assign row[2 * GROUPS + index - 3 * GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
