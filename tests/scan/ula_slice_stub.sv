// Black box of the slice for the top's scan test, with one flop on each of its chains.
`timescale 1ns/1ps
module ula_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bin_valid,
  input  logic [63:0]  bin_data,
  input  logic [15:0]  bin_tag,
  output logic         bin_ready,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic         cfg_space,
  input  logic [7:0]   cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [63:0]  cfg_rdata,

  input  logic         ctl_arm,
  input  logic [15:0]  ctl_job_slot,
  output logic         ctl_capturing,
  output logic         ctl_held,
  output logic         ctl_analyzing,
  output logic         ctl_pending,
  output logic         ctl_armed,
  output logic [15:0]  ctl_held_slot,
  output logic [15:0]  ctl_last_slot,
  output logic [15:0]  ctl_job_slot_out,
  output logic [15:0]  ctl_drops,
  output logic [15:0]  ctl_releases,
  output logic [15:0]  ctl_tag_errors,
  output logic [15:0]  ctl_missed,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

  // IDLE OUTPUTS
  assign bin_ready = 1'b0;
  assign cfg_done = 1'b0;
  assign cfg_error = 1'b0;
  assign cfg_rdata = '0;
  assign ctl_capturing = 1'b0;
  assign ctl_held = 1'b0;
  assign ctl_analyzing = 1'b0;
  assign ctl_pending = 1'b0;
  assign ctl_armed = 1'b0;
  assign ctl_held_slot = '0;
  assign ctl_last_slot = '0;
  assign ctl_job_slot_out = '0;
  assign ctl_drops = '0;
  assign ctl_releases = '0;
  assign ctl_tag_errors = '0;
  assign ctl_missed = '0;
  assign rpt_valid = 1'b0;
  assign rpt_data = '0;
  assign rpt_last = 1'b0;

endmodule
