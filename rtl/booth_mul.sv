// Radix-4 Booth partial products of signed products, reduced to carry-save form.
module booth_mul #(
  parameter int TERMS   = 1,
  parameter int A_WIDTH = 16,    // multiplicand
  parameter int B_WIDTH = 16,    // multiplier, recoded
  parameter int P_WIDTH = 32,
  parameter bit ADDEND  = 1'b0
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][B_WIDTH-1:0] multiplier,
  input  logic [TERMS-1:0]              negate,
  input  logic [P_WIDTH-1:0]            addend,
  output logic [P_WIDTH-1:0]            sum,
  output logic [P_WIDTH-1:0]            carry
);

  // Sum plus carry equals the sum of the signed terms, plus the addend when
  // it is enabled, modulo 2^P_WIDTH.

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int NEGATIVE_ROW = TERMS * DIGITS;
  localparam int CONSTANT_ROW = NEGATIVE_ROW + TERMS;
  localparam int ROWS = CONSTANT_ROW + 1 + (ADDEND ? 1 : 0);

  // Every row carries its sign as an inverted top bit, and this constant
  // removes the 2^(A_WIDTH + 2i) that each inversion adds.
  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] total;
    logic [P_WIDTH-1:0] weight;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        weight = '0;
        if (A_WIDTH + 2 * digit < P_WIDTH) begin
          weight[A_WIDTH + 2 * digit] = 1'b1;
        end
        total = total - weight;
      end
    end
    return total;
  endfunction

  function automatic logic [P_WIDTH-1:0] place(input logic [A_WIDTH:0] value, input int shift);
    logic [P_WIDTH-1:0] row;
    row = '0;
    for (int index = 0; index <= A_WIDTH; index++) begin
      if (shift + index < P_WIDTH) begin
        row[shift + index] = (index == A_WIDTH) ? ~value[index] : value[index];
      end
    end
    return row;
  endfunction

  logic [ROWS-1:0][P_WIDTH-1:0] rows;

  // PARTIAL PRODUCTS

  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [2*DIGITS:0]  recoded;
    logic [A_WIDTH:0]   single;
    logic [A_WIDTH:0]   double;
    logic [DIGITS-1:0]  negatives;
    logic [P_WIDTH-1:0] negative_bits;

    if (2 * DIGITS > B_WIDTH) begin : g_odd
      assign recoded = {multiplier[term][B_WIDTH-1], multiplier[term], 1'b0};
    end else begin : g_even
      assign recoded = {multiplier[term], 1'b0};
    end

    assign single = {multiplicand[term][A_WIDTH-1], multiplicand[term]};
    assign double = {multiplicand[term], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]       triple;
      logic             one;
      logic             two;
      logic             negative;
      logic [A_WIDTH:0] chosen;
      assign triple = recoded[2*digit+2:2*digit];
      assign one = triple[1] ^ triple[0];
      assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      assign negative = triple[2] ^ negate[term];
      assign negatives[digit] = negative;
      assign chosen = (({(A_WIDTH + 1){one}} & single) | ({(A_WIDTH + 1){two}} & double)) ^ {(A_WIDTH + 1){negative}};
      assign rows[term*DIGITS+digit] = place(chosen, 2 * digit);
    end

    // Each inverted row needs a one added at its lowest bit.
    always_comb begin
      negative_bits = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (2 * digit < P_WIDTH) begin
          negative_bits[2*digit] = negatives[digit];
        end
      end
    end

    assign rows[NEGATIVE_ROW+term] = negative_bits;
  end

  assign rows[CONSTANT_ROW] = sign_constant();

  if (ADDEND) begin : g_addend
    assign rows[CONSTANT_ROW+1] = addend;
  end

  // REDUCTION

  csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (P_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
