// Radix-4 restoring divider that gives floor(numerator / denominator), two quotient bits a cycle.
module div_radix4 #(
  parameter int NUM_WIDTH = 29,
  parameter int DEN_WIDTH = 15,
  parameter int QUO_WIDTH = 15
) (
  input  logic                 clk,
  input  logic                 unit_clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [NUM_WIDTH-1:0] numerator,
  input  logic [DEN_WIDTH-1:0] denominator,
  output logic                 busy,
  output logic                 done,
  output logic                 overflow,
  output logic [QUO_WIDTH-1:0] quotient,
  output logic [DEN_WIDTH-1:0] remainder
);

  // The quotient is valid from STEPS + 1 cycles after start (with done)
  // until the first step of the next division, so a caller can start the
  // next one in the cycle it reads the result. It is only right when
  // overflow is low, and a zero denominator overflows.

  localparam int STEPS = (QUO_WIDTH + 1) / 2;
  localparam int SHIFT = 2 * STEPS;
  localparam int COMPARE_WIDTH = NUM_WIDTH + DEN_WIDTH;
  localparam int HIGH_WIDTH = SHIFT + DEN_WIDTH;

  function automatic int bits_for(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_WIDTH = bits_for(STEPS);

  // OPERAND LOAD

  logic [COMPARE_WIDTH-1:0] numerator_upper;
  logic [HIGH_WIDTH-1:0]    numerator_wide;
  logic [DEN_WIDTH+1:0]     triple_in;

  assign numerator_upper = COMPARE_WIDTH'(numerator) >> QUO_WIDTH;
  assign numerator_wide = HIGH_WIDTH'(numerator);
  assign triple_in = {2'b00, denominator} + {1'b0, denominator, 1'b0};

  logic [DEN_WIDTH-1:0]   partial_remainder;
  logic [SHIFT-1:0]       low_bits;
  logic [SHIFT-1:0]       quotient_bits;
  logic [DEN_WIDTH-1:0]   divisor;
  logic [DEN_WIDTH+1:0]   divisor_triple;
  logic [COUNT_WIDTH-1:0] steps_left;

  // DIGIT SELECTION

  logic [DEN_WIDTH+1:0] shifted;
  logic [DEN_WIDTH+2:0] minus_one;
  logic [DEN_WIDTH+2:0] minus_two;
  logic [DEN_WIDTH+2:0] minus_three;
  logic [1:0]           digit;
  logic [DEN_WIDTH-1:0] next_remainder;

  assign shifted = {partial_remainder, low_bits[SHIFT-1:SHIFT-2]};
  assign minus_one = {1'b0, shifted} - {3'b000, divisor};
  assign minus_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!minus_three[DEN_WIDTH+2]) begin
      digit = 2'd3;
      next_remainder = minus_three[DEN_WIDTH-1:0];
    end else if (!minus_two[DEN_WIDTH+2]) begin
      digit = 2'd2;
      next_remainder = minus_two[DEN_WIDTH-1:0];
    end else if (!minus_one[DEN_WIDTH+2]) begin
      digit = 2'd1;
      next_remainder = minus_one[DEN_WIDTH-1:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[DEN_WIDTH-1:0];
    end
  end

  // ITERATION

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= (steps_left == COUNT_WIDTH'(1));
      if (start) begin
        steps_left <= COUNT_WIDTH'(STEPS);
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  // The operands load at start, the quotient on every step and the
  // remainder on both, each group on its own clock.
  logic stepping;
  logic step_load;
  logic operand_clk;
  logic step_clk;
  logic quotient_clk;

  assign stepping = (steps_left != '0);
  assign step_load = start || stepping;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (stepping && !start),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor <= denominator;
    divisor_triple <= triple_in;
    overflow <= (numerator_upper >= COMPARE_WIDTH'(denominator));
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      partial_remainder <= numerator_wide[HIGH_WIDTH-1:SHIFT];
      low_bits <= numerator_wide[SHIFT-1:0];
    end else begin
      partial_remainder <= next_remainder;
      low_bits <= low_bits << 2;
    end
  end

  always_ff @(posedge quotient_clk) begin
    quotient_bits <= SHIFT'({quotient_bits, digit});
  end

  assign busy = stepping;
  assign quotient = quotient_bits[QUO_WIDTH-1:0];
  assign remainder = partial_remainder;

endmodule
