// Shift test of the placed top's scan chains, with each slice as a one-flop black box.
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 28;
  localparam int PCLK_CHAIN = 27;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic start = 1'b0;
  logic shifting = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  // Both clocks run at 100 MHz in mode shift. pclk is offset so that its
  // edges never meet those of clk.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  katla_ula dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .bin_valid   (6'd0),
    .bin_ready   (),
    .bin_data    (384'd0),
    .bin_tag     (96'd0),
    .res_tvalid  (),
    .res_tready  (1'b1),
    .res_tdata   (),
    .res_tlast   (),
    .res_tuser   (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_pready  (),
    .apb_prdata  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.INDEX(chain)) u_check (
      .clk     (chain == PCLK_CHAIN ? pclk : clk),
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
    presetn = 1'b1;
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
