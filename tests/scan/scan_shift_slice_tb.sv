// Shift test of the placed slice's four scan chains.
`timescale 1ns/1ps
module scan_shift_slice_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic shifting = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  always #5 clk = ~clk;  // 100 MHz

  ula_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_valid    (1'b0),
    .bin_data     (64'd0),
    .bin_tag      (16'd0),
    .bin_ready    (),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_space    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (64'd0),
    .cfg_done     (),
    .cfg_error    (),
    .cfg_rdata    (),
    .ctl_arm      (1'b0),
    .ctl_job_slot (16'd0),
    .ctl_capturing(),
    .ctl_held     (),
    .ctl_analyzing(),
    .ctl_pending  (),
    .ctl_armed    (),
    .ctl_held_slot(),
    .ctl_last_slot(),
    .ctl_job_slot_out(),
    .ctl_drops    (),
    .ctl_releases (),
    .ctl_tag_errors(),
    .ctl_missed   (),
    .rpt_valid    (),
    .rpt_ready    (1'b1),
    .rpt_data     (),
    .rpt_last     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.INDEX(chain)) u_check (
      .clk     (clk),
      .start   (start),
      .scan_in (scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done    (done[chain]),
      .failed  (failed[chain])
    );
  end

  // CLOCK GATES
  // Every gate's enable is tied low in the netlist copy, so scan_en alone
  // has to open it. One checker a gate, made from that netlist.
  `include "clock_gates.svh"

  // RESET, THEN SHIFT
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    start = 1'b1;
    shifting = 1'b1;
    wait (&done);
    @(negedge clk) shifting = 1'b0;
    #1;
    if (|failed) $fatal(1, "scan shift: chains %b failed", failed);
    if (|gate_failed) $fatal(1, "scan shift: %0d of %0d clock gates failed", $countones(gate_failed), CLOCK_GATES);
    $display("scan shift: all %0d chains pass, and all %0d clock gates pass every clock edge with ENA low",
             CHAINS, CLOCK_GATES);
    $finish;
  end

endmodule
