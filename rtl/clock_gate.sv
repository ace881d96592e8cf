// Latch-based clock gate, opened by its enable or by scan shift.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's cell holds its latch in simulation too, so a register behind it
  // takes the enable as it stood before the edge.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
