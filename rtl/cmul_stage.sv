// Two-stage complex product: Booth trees to carry-save, then add, shift and saturate.
module cmul_stage #(
  parameter int SHIFT = 14
) (
  input  logic        clk,
  input  logic [15:0] a_real,     // multiplicand
  input  logic [15:0] a_imag,
  input  logic [15:0] b_real,     // multiplier, recoded
  input  logic [15:0] b_imag,
  input  logic [3:0]  negate,     // ar*br, ai*bi, ar*bi, ai*br
  input  logic        clear,      // with the second stage
  output logic [15:0] out_real,
  output logic [15:0] out_imag
);

  // out_real = sat16((±ar*br ± ai*bi) >>> SHIFT)
  // out_imag = sat16((±ar*bi ± ai*br) >>> SHIFT)

  localparam int WIDTH = 33;

  function automatic logic [15:0] saturate(input logic [WIDTH-SHIFT-1:0] value);
    if (&value[WIDTH-SHIFT-1:15] || ~|value[WIDTH-SHIFT-1:15]) begin
      return value[15:0];
    end
    return value[WIDTH-SHIFT-1] ? 16'h8000 : 16'h7FFF;
  endfunction

  // TREES

  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (WIDTH)
  ) u_real (
    .multiplicand ({a_imag, a_real}),
    .multiplier   ({b_imag, b_real}),
    .negate       (negate[1:0]),
    .addend       ('0),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (WIDTH)
  ) u_imag (
    .multiplicand ({a_imag, a_real}),
    .multiplier   ({b_real, b_imag}),
    .negate       (negate[3:2]),
    .addend       ('0),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  logic [WIDTH-1:0] real_sum_held;
  logic [WIDTH-1:0] real_carry_held;
  logic [WIDTH-1:0] imag_sum_held;
  logic [WIDTH-1:0] imag_carry_held;

  always_ff @(posedge clk) begin
    real_sum_held <= real_sum;
    real_carry_held <= real_carry;
    imag_sum_held <= imag_sum;
    imag_carry_held <= imag_carry;
  end

  // ADD, SHIFT AND SATURATE

  always_ff @(posedge clk) begin
    if (clear) begin
      out_real <= 16'd0;
      out_imag <= 16'd0;
    end else begin
      out_real <= saturate((WIDTH-SHIFT)'((real_sum_held + real_carry_held) >> SHIFT));
      out_imag <= saturate((WIDTH-SHIFT)'((imag_sum_held + imag_carry_held) >> SHIFT));
    end
  end

endmodule
