// Four-state reset test of the slice RTL: no control output or clock gate pin is unknown once a reset has acted.
module reset_slice_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;  // rst_n is registered at the slice's edge
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit checking = 1'b0;
  int unknown_cycles[string];
  realtime first_unknown[string];
  int gate_pins;

  always #0.452 clk = ~clk;

  // DESIGN
  logic bin_ready;
  logic cfg_done;
  logic cfg_error;
  logic ctl_capturing;
  logic ctl_held;
  logic ctl_analyzing;
  logic ctl_pending;
  logic ctl_armed;
  logic rpt_valid;
  logic rpt_last;

  ula_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_valid    (1'b0),
    .bin_data     (64'd0),
    .bin_tag      (16'd0),
    .bin_ready    (bin_ready),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_space    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (64'd0),
    .cfg_done     (cfg_done),
    .cfg_error    (cfg_error),
    .cfg_rdata    (),
    .ctl_arm      (1'b0),
    .ctl_job_slot (16'd0),
    .ctl_capturing(ctl_capturing),
    .ctl_held     (ctl_held),
    .ctl_analyzing(ctl_analyzing),
    .ctl_pending  (ctl_pending),
    .ctl_armed    (ctl_armed),
    .ctl_held_slot(),
    .ctl_last_slot(),
    .ctl_job_slot_out(),
    .ctl_drops    (),
    .ctl_releases (),
    .ctl_tag_errors(),
    .ctl_missed   (),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (1'b1),
    .rpt_data     (),
    .rpt_last     (rpt_last),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     ()
  );

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      check_known("bin_ready", bin_ready);
      check_known("cfg_done", cfg_done);
      check_known("cfg_error", cfg_error);
      check_known("ctl_capturing", ctl_capturing);
      check_known("ctl_held", ctl_held);
      check_known("ctl_analyzing", ctl_analyzing);
      check_known("ctl_pending", ctl_pending);
      check_known("ctl_armed", ctl_armed);
      check_known("rpt_valid", rpt_valid);
      check_known("rpt_last", rpt_last);
    end
  end

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
    end
  endfunction

  // RESET FROM X, THEN A SECOND RESET
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    clock_gate_watch::checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    clock_gate_watch::checking = 1'b0;
    foreach (unknown_cycles[name]) begin
      $display("FAIL %s unknown in %0d cycles, first at %t", name, unknown_cycles[name], first_unknown[name]);
    end
    gate_pins = clock_gate_watch::report();
    if (unknown_cycles.size() > 0) begin
      $fatal(1, "reset: %0d control outputs were unknown", unknown_cycles.size());
    end
    if (clock_gate_watch::gates == 0) begin
      $fatal(1, "reset: no clock gate cell was found");
    end
    if (gate_pins > 0) begin
      $fatal(1, "reset: %0d pins of %0d clock gates were unknown", gate_pins, clock_gate_watch::gates);
    end
    $display("reset: control outputs and the pins of %0d clock gates known in every cycle after the first %0d",
             clock_gate_watch::gates, SETTLE_CYCLES);
    $finish;
  end

endmodule
