// Counts the clock edges into and out of one clock gate while the chains shift.
`timescale 1ns/1ps
module clock_gate_check #(
  parameter string NAME = "",
  parameter int FLOPS = 0
) (
  input  logic counting,
  input  logic clock,
  input  logic enable,
  input  logic gated_clock,
  output logic failed
);

  int clock_edges = 0;
  int gated_edges = 0;
  bit enabled = 1'b0;

  initial failed = 1'b0;

  always @(posedge clock) begin
    if (counting) begin
      clock_edges++;
      if (enable !== 1'b0) enabled = 1'b1;
    end
  end

  always @(posedge gated_clock) begin
    if (counting) gated_edges++;
  end

  // VERDICT
  always @(negedge counting) begin
    if (enabled) begin
      $display("FAIL clock gate %s: ENA was not held low", NAME);
      failed = 1'b1;
    end
    else if (clock_edges == 0 || gated_edges != clock_edges) begin
      $display("FAIL clock gate %s: %0d of %0d clock edges passed with ENA low, %0d flops behind it",
               NAME, gated_edges, clock_edges, FLOPS);
      failed = 1'b1;
    end
  end

endmodule
