// Hardened analysis slice: capture, bin store, correction lanes, sums, solver and report.
module ula_slice #(
  parameter int LANES = 2
) (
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

  // RESET
  // The top's synchronized reset is registered at the edge like every other
  // input, so that its fan-out to the slice's registers has a whole cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CAPTURE
  logic         store_write;
  logic [3:0]   store_write_symbol;
  logic [7:0]   store_write_word;
  logic [127:0] store_write_data;
  logic         store_free;
  logic         analyzing;
  logic         slot_start;
  logic         slot_captured;
  logic         slot_complete;
  logic         tag_error;

  bin_capture u_capture (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (reset_n),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_data      (bin_data),
    .bin_tag       (bin_tag),
    .wr_en         (store_write),
    .wr_symbol     (store_write_symbol),
    .wr_word       (store_write_word),
    .wr_data       (store_write_data),
    .store_free    (store_free),
    .analyzing     (analyzing),
    .slot_start    (slot_start),
    .slot_captured (slot_captured),
    .slot_complete (slot_complete),
    .tag_error     (tag_error)
  );

  // LANE REQUESTS
  logic [LANES-1:0]        bin_rd_en;
  logic [LANES-1:0][3:0]   bin_rd_symbol;
  logic [LANES-1:0][7:0]   bin_rd_word;
  logic [127:0]            bin_word;
  logic [127:0]            bin_mirror;
  logic [LANES-1:0]        map_rd_en;
  logic [LANES-1:0][7:0]   map_rd_addr;
  logic [31:0]             map_rd_data;
  logic [LANES-1:0]        corr_rd_en;
  logic [LANES-1:0][7:0]   corr_rd_addr;
  logic [63:0]             corr_rd_data;
  logic [LANES-1:0]        fl_valid;
  logic [LANES-1:0]        fl_set;
  logic [LANES-1:0][5:0]   fl_user;
  logic [LANES-1:0][255:0] fl_data;
  logic [LANES-1:0]        lane_done;
  logic                    pass_start;
  logic                    evm_pass;

  // BIN STORE
  bin_store #(
    .LANES (LANES)
  ) u_bin_store (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (reset_n),
    .wr_en          (store_write),
    .wr_symbol      (store_write_symbol),
    .wr_word        (store_write_word),
    .wr_data        (store_write_data),
    .rd_en          (bin_rd_en),
    .rd_symbol      (bin_rd_symbol),
    .rd_word        (bin_rd_word),
    .rd_data_word   (bin_word),
    .rd_data_mirror (bin_mirror)
  );

  // ALLOCATION MAP
  logic        map_cfg_en;
  logic        map_cfg_we;
  logic [7:0]  map_cfg_addr;
  logic [31:0] map_cfg_wdata;
  logic [31:0] map_cfg_rdata;

  alloc_lookup #(
    .LANES (LANES)
  ) u_alloc (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (reset_n),
    .rd_en     (map_rd_en),
    .rd_addr   (map_rd_addr),
    .rd_data   (map_rd_data),
    .cfg_en    (map_cfg_en),
    .cfg_we    (map_cfg_we),
    .cfg_addr  (map_cfg_addr),
    .cfg_wdata (map_cfg_wdata),
    .cfg_rdata (map_cfg_rdata)
  );

  // CORRECTIONS
  logic        solver_corr_en;
  logic        solver_corr_we;
  logic [7:0]  solver_corr_addr;
  logic [63:0] solver_corr_wdata;
  logic [63:0] solver_corr_rdata;
  logic        corr_cfg_en;
  logic        corr_cfg_we;
  logic [7:0]  corr_cfg_addr;
  logic [63:0] corr_cfg_wdata;
  logic [63:0] corr_cfg_rdata;
  logic        report_corr_en;
  logic [7:0]  report_corr_addr;
  logic [63:0] report_corr_rdata;

  corr_store #(
    .LANES (LANES)
  ) u_corr_store (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (reset_n),
    .rd_en     (corr_rd_en),
    .rd_addr   (corr_rd_addr),
    .rd_data   (corr_rd_data),
    .sol_en    (solver_corr_en),
    .sol_we    (solver_corr_we),
    .sol_addr  (solver_corr_addr),
    .sol_wdata (solver_corr_wdata),
    .sol_rdata (solver_corr_rdata),
    .cfg_en    (corr_cfg_en),
    .cfg_we    (corr_cfg_we),
    .cfg_addr  (corr_cfg_addr),
    .cfg_wdata (corr_cfg_wdata),
    .cfg_rdata (corr_cfg_rdata),
    .rep_en    (report_corr_en),
    .rep_addr  (report_corr_addr),
    .rep_rdata (report_corr_rdata)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    corr_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .rst_n         (reset_n),
      .pass_start    (pass_start),
      .evm_pass      (evm_pass),
      .bin_rd_en     (bin_rd_en[lane]),
      .bin_rd_symbol (bin_rd_symbol[lane]),
      .bin_rd_word   (bin_rd_word[lane]),
      .bin_word      (bin_word),
      .bin_mirror    (bin_mirror),
      .map_rd_en     (map_rd_en[lane]),
      .map_rd_addr   (map_rd_addr[lane]),
      .map_rd_data   (map_rd_data),
      .corr_rd_en    (corr_rd_en[lane]),
      .corr_rd_addr  (corr_rd_addr[lane]),
      .corr_rd_data  (corr_rd_data),
      .fl_valid      (fl_valid[lane]),
      .fl_set        (fl_set[lane]),
      .fl_user       (fl_user[lane]),
      .fl_data       (fl_data[lane]),
      .lane_done     (lane_done[lane])
    );
  end

  // SUMS
  logic         sums_busy;
  logic         sum_rd_en;
  logic         sum_rd_set;
  logic [5:0]   sum_rd_user;
  logic [255:0] sum_rd_data;
  logic [63:0]  touched_own;
  logic [63:0]  touched_image;

  sums_store #(
    .LANES (LANES)
  ) u_sums_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (reset_n),
    .fl_valid      (fl_valid),
    .fl_set        (fl_set),
    .fl_user       (fl_user),
    .fl_data       (fl_data),
    .pass_start    (pass_start),
    .evm_pass      (evm_pass),
    .busy          (sums_busy),
    .rd_en         (sum_rd_en),
    .rd_set        (sum_rd_set),
    .rd_user       (sum_rd_user),
    .rd_data       (sum_rd_data),
    .touched_own   (touched_own),
    .touched_image (touched_image)
  );

  // SOLVER
  logic       solver_start;
  logic       recip_step;
  logic       solver_done;
  logic       solver_sum_en;
  logic       solver_sum_set;
  logic [5:0] solver_sum_user;

  user_solver u_solver (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (reset_n),
    .start         (solver_start),
    .recip_step    (recip_step),
    .done          (solver_done),
    .touched_own   (touched_own),
    .touched_image (touched_image),
    .sum_rd_en     (solver_sum_en),
    .sum_rd_set    (solver_sum_set),
    .sum_rd_user   (solver_sum_user),
    .sum_rd_data   (sum_rd_data),
    .corr_en       (solver_corr_en),
    .corr_we       (solver_corr_we),
    .corr_addr     (solver_corr_addr),
    .corr_wdata    (solver_corr_wdata),
    .corr_rdata    (solver_corr_rdata)
  );

  // The solver and the report never read the sums in the same phase, and the report reads own sums only.
  logic       report_sum_en;
  logic [5:0] report_sum_user;

  assign sum_rd_en = solver_sum_en || report_sum_en;
  assign sum_rd_set = solver_sum_en && solver_sum_set;
  assign sum_rd_user = solver_sum_en ? solver_sum_user : report_sum_user;

  // CONTROL
  logic        report_results;
  logic        report_missed;
  logic [15:0] results_slot;
  logic [15:0] missed_slot;
  logic [15:0] report_drops;
  logic        report_tag_error;
  logic        begin_results;
  logic        begin_missed;
  logic        end_results;

  slice_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (reset_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_space        (cfg_space),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata),
    .ctl_arm          (ctl_arm),
    .ctl_job_slot     (ctl_job_slot),
    .ctl_capturing    (ctl_capturing),
    .ctl_held         (ctl_held),
    .ctl_analyzing    (ctl_analyzing),
    .ctl_pending      (ctl_pending),
    .ctl_armed        (ctl_armed),
    .ctl_held_slot    (ctl_held_slot),
    .ctl_last_slot    (ctl_last_slot),
    .ctl_job_slot_out (ctl_job_slot_out),
    .ctl_drops        (ctl_drops),
    .ctl_releases     (ctl_releases),
    .ctl_tag_errors   (ctl_tag_errors),
    .ctl_missed       (ctl_missed),
    .slot_start       (slot_start),
    .slot_captured    (slot_captured),
    .slot_complete    (slot_complete),
    .tag_error        (tag_error),
    .store_free       (store_free),
    .analyzing        (analyzing),
    .map_cfg_en       (map_cfg_en),
    .map_cfg_we       (map_cfg_we),
    .map_cfg_addr     (map_cfg_addr),
    .map_cfg_wdata    (map_cfg_wdata),
    .map_cfg_rdata    (map_cfg_rdata),
    .corr_cfg_en      (corr_cfg_en),
    .corr_cfg_we      (corr_cfg_we),
    .corr_cfg_addr    (corr_cfg_addr),
    .corr_cfg_wdata   (corr_cfg_wdata),
    .corr_cfg_rdata   (corr_cfg_rdata),
    .pass_start       (pass_start),
    .evm_pass         (evm_pass),
    .lane_done        (lane_done),
    .sums_busy        (sums_busy),
    .solver_start     (solver_start),
    .recip_step       (recip_step),
    .solver_done      (solver_done),
    .report_results   (report_results),
    .report_missed    (report_missed),
    .results_slot     (results_slot),
    .missed_slot      (missed_slot),
    .report_drops     (report_drops),
    .report_tag_error (report_tag_error),
    .begin_results    (begin_results),
    .begin_missed     (begin_missed),
    .end_results      (end_results)
  );

  // REPORT
  slice_report u_report (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (reset_n),
    .rpt_ready        (rpt_ready),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_last         (rpt_last),
    .touched_own      (touched_own),
    .report_results   (report_results),
    .report_missed    (report_missed),
    .results_slot     (results_slot),
    .missed_slot      (missed_slot),
    .report_drops     (report_drops),
    .report_tag_error (report_tag_error),
    .begin_results    (begin_results),
    .begin_missed     (begin_missed),
    .end_results      (end_results),
    .rep_en           (report_corr_en),
    .rep_addr         (report_corr_addr),
    .rep_rdata        (report_corr_rdata),
    .sum_rd_en        (report_sum_en),
    .sum_rd_user      (report_sum_user),
    .sum_rd_data      (sum_rd_data)
  );

  // SCAN
  // The chains are stitched after placement, which connects scan_en, scan_in and scan_out.
  assign scan_out = 4'd0;

endmodule
