// Bound into every clock gate gate: no enable or gated clock is unknown while the bench checks.
package clock_gate_watch;

  bit checking = 1'b0;
  int gates = 0;
  int unknown_cycles[string];
  realtime first_unknown[string];

  function automatic void record(string name);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_cycles[name]++;
  endfunction

  // Prints one line for each pin that was unknown and returns their number.
  function automatic int report();
    foreach (unknown_cycles[name]) begin
      $display("FAIL clock gate %s unknown in %0d cycles, first at %t", name, unknown_cycles[name], first_unknown[name]);
    end
    return unknown_cycles.size();
  endfunction

endpackage

module clock_gate_known (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  string gate;

  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - 9);  // less ".u_known"
    clock_gate_watch::gates++;
  end

  // Pins are read 1 ps after each rising edge, in the open phase, when the
  // zero-delay cell model has settled. Read at the edge itself, the gated
  // clock can show a passing x in the same time step.
  always @(posedge CLK) begin
    #1ps;
    if (clock_gate_watch::checking) begin
      if ($isunknown(ENA)) clock_gate_watch::record({gate, ".ENA"});
      if ($isunknown(SE)) clock_gate_watch::record({gate, ".SE"});
      if ($isunknown(GCLK)) clock_gate_watch::record({gate, ".GCLK"});
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_known u_known (.*);
