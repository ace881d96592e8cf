// Slice control: slot states, jobs, pass sequencing, window access and status counters.
module slice_ctrl #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic             cfg_space,
  input  logic [7:0]       cfg_addr,
  input  logic [63:0]      cfg_wdata,
  output logic             cfg_done,
  output logic             cfg_error,
  output logic [63:0]      cfg_rdata,

  input  logic             ctl_arm,
  input  logic [15:0]      ctl_job_slot,
  output logic             ctl_capturing,
  output logic             ctl_held,
  output logic             ctl_analyzing,
  output logic             ctl_pending,
  output logic             ctl_armed,
  output logic [15:0]      ctl_held_slot,
  output logic [15:0]      ctl_last_slot,
  output logic [15:0]      ctl_job_slot_out,
  output logic [15:0]      ctl_drops,
  output logic [15:0]      ctl_releases,
  output logic [15:0]      ctl_tag_errors,
  output logic [15:0]      ctl_missed,

  input  logic             slot_start,
  input  logic             slot_captured,
  input  logic             slot_complete,
  input  logic             tag_error,
  output logic             store_free,
  output logic             analyzing,

  output logic             map_cfg_en,
  output logic             map_cfg_we,
  output logic [7:0]       map_cfg_addr,
  output logic [31:0]      map_cfg_wdata,
  input  logic [31:0]      map_cfg_rdata,
  output logic             corr_cfg_en,
  output logic             corr_cfg_we,
  output logic [7:0]       corr_cfg_addr,
  output logic [63:0]      corr_cfg_wdata,
  input  logic [63:0]      corr_cfg_rdata,

  output logic             pass_start,
  output logic             evm_pass,
  input  logic [LANES-1:0] lane_done,
  input  logic             sums_busy,
  output logic             solver_start,
  output logic             recip_step,
  input  logic             solver_done,

  output logic             report_results,
  output logic             report_missed,
  output logic [15:0]      results_slot,
  output logic [15:0]      missed_slot,
  output logic [15:0]      report_drops,
  output logic             report_tag_error,
  input  logic             begin_results,
  input  logic             begin_missed,
  input  logic             end_results
);

  localparam logic [2:0] LAST_PASS = 3'd5;
  localparam int MISSED_DEPTH = 8;     // missed reports waiting behind results
  localparam logic [1:0] PASS_GUARD = 2'd3;

  function automatic logic [15:0] saturating_increment(input logic [15:0] count);
    saturating_increment = (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // EDGE REGISTERS
  logic        cfg_request;
  logic        cfg_request_write;
  logic        cfg_request_space;
  logic [7:0]  cfg_request_addr;
  logic [63:0] cfg_request_wdata;
  logic        arm_request;
  logic [15:0] arm_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_request <= 1'b0;
      arm_request <= 1'b0;
    end
    else begin
      cfg_request <= cfg_valid;
      arm_request <= ctl_arm;
    end
  end

  // The request fields stay loaded until the next request, so the memory ports take them from here.
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_request_write <= cfg_write;
      cfg_request_space <= cfg_space;
      cfg_request_addr <= cfg_addr;
      cfg_request_wdata <= cfg_wdata;
    end
    arm_slot <= ctl_job_slot;
  end

  // STORE STATE
  logic        capturing;
  logic        held;
  logic        pending;
  logic        results_begun;
  logic        armed;
  logic [15:0] job_slot;
  logic [15:0] slot_count;
  logic [15:0] capture_slot;
  logic [15:0] held_slot;
  logic [15:0] analyzed_slot;
  logic        window_busy;
  logic        analysis_end;

  // JOB CHECK
  // The distance from the held slot to the job slot decides, modulo 2^16: zero starts, 1 to 32,767 releases,
  // and the upper half means the job has already passed. The distance is registered, so a decision waits
  // one cycle after the held slot or the job changes.
  logic [15:0] job_distance;
  logic        job_equal;
  logic        job_behind;
  logic        job_settled;
  logic        job_ready;
  logic        job_start;
  logic        job_release;
  logic        job_miss;

  assign job_distance = job_slot - held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_equal <= 1'b0;
      job_behind <= 1'b0;
      job_settled <= 1'b0;
    end
    else begin
      job_equal <= job_distance == 16'd0;
      job_behind <= job_distance[15];
      job_settled <= held && armed && !arm_request;
    end
  end

  assign job_ready = held && armed && !arm_request && job_settled;
  assign job_start = job_ready && job_equal && !pending && !window_busy;
  assign job_release = job_ready && !job_equal && !job_behind;
  assign job_miss = job_ready && job_behind;

  // CAPTURE TRACKING
  logic capturing_next;
  logic held_next;
  logic analyzing_next;

  always_comb begin
    capturing_next = capturing;
    held_next = held;
    analyzing_next = analyzing;
    if (slot_captured) begin
      capturing_next = 1'b1;
    end
    else if (capturing && slot_complete) begin
      capturing_next = 1'b0;
      held_next = 1'b1;
    end
    else if (capturing && tag_error) begin
      capturing_next = 1'b0;
    end
    if (job_start) begin
      held_next = 1'b0;
      analyzing_next = 1'b1;
    end
    else if (job_release) begin
      held_next = 1'b0;
    end
    if (analysis_end) begin
      analyzing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      held <= 1'b0;
      analyzing <= 1'b0;
      store_free <= 1'b1;
    end
    else begin
      capturing <= capturing_next;
      held <= held_next;
      analyzing <= analyzing_next;
      store_free <= !held_next && !analyzing_next;
    end
  end

  // SLOT NUMBERS
  logic slot_held;
  logic slot_count_clk;
  logic capture_slot_clk;
  logic held_slot_clk;
  logic analyzed_slot_clk;

  assign slot_held = !slot_captured && capturing && slot_complete;

  clock_gate u_slot_count_gate (
    .clk         (clk),
    .enable      (slot_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_count_clk)
  );

  clock_gate u_capture_slot_gate (
    .clk         (clk),
    .enable      (slot_captured || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_slot_clk)
  );

  clock_gate u_held_slot_gate (
    .clk         (clk),
    .enable      (slot_held || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_slot_clk)
  );

  clock_gate u_analyzed_slot_gate (
    .clk         (clk),
    .enable      (job_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (analyzed_slot_clk)
  );

  always_ff @(posedge slot_count_clk) begin
    if (!rst_n) begin
      slot_count <= 16'hFFFF;
    end
    else begin
      slot_count <= slot_count + 16'd1;
    end
  end

  always_ff @(posedge capture_slot_clk) begin
    if (!rst_n) begin
      capture_slot <= 16'd0;
    end
    else begin
      capture_slot <= slot_count + 16'd1;
    end
  end

  always_ff @(posedge held_slot_clk) begin
    if (!rst_n) begin
      held_slot <= 16'd0;
    end
    else begin
      held_slot <= capture_slot;
    end
  end

  always_ff @(posedge analyzed_slot_clk) begin
    if (!rst_n) begin
      analyzed_slot <= 16'd0;
    end
    else begin
      analyzed_slot <= held_slot;
    end
  end

  // JOBS
  logic job_slot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end
    else if (arm_request) begin
      armed <= 1'b1;
    end
    else if (job_start || job_miss) begin
      armed <= 1'b0;
    end
  end

  clock_gate u_job_slot_gate (
    .clk         (clk),
    .enable      (arm_request || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (job_slot_clk)
  );

  always_ff @(posedge job_slot_clk) begin
    if (!rst_n) begin
      job_slot <= 16'd0;
    end
    else begin
      job_slot <= arm_slot;
    end
  end

  // MISSED REPORTS
  // A missed job is used up at once. Its slot waits here for its header-only report, in order, behind any
  // pending results. With the queue full, a further missed job is only counted.
  logic [MISSED_DEPTH-1:0][15:0]     missed_slots;
  logic [$clog2(MISSED_DEPTH)-1:0]   missed_write;
  logic [$clog2(MISSED_DEPTH)-1:0]   missed_read;
  logic [$clog2(MISSED_DEPTH):0]     missed_waiting;
  logic                              missed_push;
  logic                              missed_queue_clk;
  logic                              missed_slot_clk;

  localparam logic [$clog2(MISSED_DEPTH):0] MISSED_FULL = ($clog2(MISSED_DEPTH)+1)'(MISSED_DEPTH);

  assign missed_push = job_miss && (missed_waiting != MISSED_FULL);

  clock_gate u_missed_queue_gate (
    .clk         (clk),
    .enable      (missed_push || begin_missed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (missed_queue_clk)
  );

  always_ff @(posedge missed_queue_clk) begin
    if (!rst_n) begin
      missed_write <= '0;
      missed_read <= '0;
      missed_waiting <= '0;
    end
    else begin
      if (missed_push) begin
        missed_write <= missed_write + 1'b1;
      end
      if (begin_missed) begin
        missed_read <= missed_read + 1'b1;
      end
      missed_waiting <= missed_waiting + missed_push - begin_missed;
    end
  end

  clock_gate u_missed_slot_gate (
    .clk         (clk),
    .enable      (missed_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (missed_slot_clk)
  );

  always_ff @(posedge missed_slot_clk) begin
    if (!rst_n) begin
      missed_slots <= '0;
    end
    else begin
      missed_slots[missed_write] <= job_slot;
    end
  end

  assign missed_slot = missed_slots[missed_read];

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      results_begun <= 1'b0;
    end
    else begin
      if (analysis_end) begin
        pending <= 1'b1;
      end
      else if (end_results) begin
        pending <= 1'b0;
      end
      if (begin_results) begin
        results_begun <= 1'b1;
      end
      else if (end_results) begin
        results_begun <= 1'b0;
      end
    end
  end

  assign report_results = pending && !results_begun;
  assign report_missed = missed_waiting != 0;
  assign results_slot = analyzed_slot;

  // COUNTERS
  logic        drop;
  logic [15:0] drops;
  logic [15:0] releases;
  logic [15:0] tag_errors;
  logic [15:0] missed;
  logic [15:0] drops_since_report;
  logic        tag_error_since_report;

  assign drop = slot_start && !slot_captured;

  // Each count has its own clock, opened by its event.
  logic drops_clk;
  logic releases_clk;
  logic tag_errors_clk;
  logic missed_clk;
  logic since_report_clk;

  clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (drop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  clock_gate u_releases_gate (
    .clk         (clk),
    .enable      (job_release || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (releases_clk)
  );

  clock_gate u_tag_errors_gate (
    .clk         (clk),
    .enable      (tag_error || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_errors_clk)
  );

  clock_gate u_missed_gate (
    .clk         (clk),
    .enable      (job_miss || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (missed_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (!rst_n) begin
      drops <= 16'd0;
    end
    else begin
      drops <= saturating_increment(drops);
    end
  end

  always_ff @(posedge releases_clk) begin
    if (!rst_n) begin
      releases <= 16'd0;
    end
    else begin
      releases <= saturating_increment(releases);
    end
  end

  always_ff @(posedge tag_errors_clk) begin
    if (!rst_n) begin
      tag_errors <= 16'd0;
    end
    else begin
      tag_errors <= saturating_increment(tag_errors);
    end
  end

  always_ff @(posedge missed_clk) begin
    if (!rst_n) begin
      missed <= 16'd0;
    end
    else begin
      missed <= saturating_increment(missed);
    end
  end

  // The header takes the counts of the cycle it is formed in, so an event in that cycle goes to the next report.
  clock_gate u_since_report_gate (
    .clk         (clk),
    .enable      (begin_results || begin_missed || drop || tag_error || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (since_report_clk)
  );

  always_ff @(posedge since_report_clk) begin
    if (!rst_n) begin
      drops_since_report <= 16'd0;
      tag_error_since_report <= 1'b0;
    end
    else if (begin_results || begin_missed) begin
      drops_since_report <= {15'd0, drop};
      tag_error_since_report <= tag_error;
    end
    else begin
      if (drop) begin
        drops_since_report <= saturating_increment(drops_since_report);
      end
      if (tag_error) begin
        tag_error_since_report <= 1'b1;
      end
    end
  end

  assign report_drops = drops_since_report;
  assign report_tag_error = tag_error_since_report;

  // PASS SEQUENCE
  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_PASS,
    RUN_SOLVE
  } run_state_t;

  run_state_t run_state;
  logic [2:0] pass_number;
  logic [1:0] guard;
  logic       pass_complete;
  logic       sequence_clk;

  // Lane done flags still show the previous pass for a cycle after pass_start, so they are ignored for a few cycles.
  assign pass_complete = (run_state == RUN_PASS) && (guard == 2'd0) && (&lane_done) && !sums_busy;
  assign analysis_end = pass_complete && (pass_number == LAST_PASS);

  // The sequence leaves its idle state only on a job start and returns to it when the analysis ends.
  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (analyzing || job_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      pass_number <= 3'd0;
      guard <= 2'd0;
      pass_start <= 1'b0;
      evm_pass <= 1'b0;
      solver_start <= 1'b0;
      recip_step <= 1'b0;
    end
    else begin
      pass_start <= 1'b0;
      solver_start <= 1'b0;
      case (run_state)
        RUN_PASS: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end
          if (pass_complete) begin
            if (pass_number == LAST_PASS) begin
              run_state <= RUN_IDLE;
              evm_pass <= 1'b0;
            end
            else begin
              run_state <= RUN_SOLVE;
              solver_start <= 1'b1;
              recip_step <= pass_number == 3'd1;
            end
          end
        end
        RUN_SOLVE: begin
          if (solver_done) begin
            run_state <= RUN_PASS;
            pass_number <= pass_number + 3'd1;
            guard <= PASS_GUARD;
            pass_start <= 1'b1;
            evm_pass <= pass_number == (LAST_PASS - 3'd1);
            recip_step <= 1'b0;
          end
        end
        default: begin
          if (job_start) begin
            run_state <= RUN_PASS;
            pass_number <= 3'd1;
            guard <= PASS_GUARD;
            pass_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // WINDOW
  // Every request is answered four cycles after it is registered. A refused one touches no memory.
  logic [2:0] window_stage;
  logic       window_refused;
  logic       window_refuse_now;
  logic       window_clk;
  logic       window_data_clk;

  assign window_refuse_now = analyzing || pending;
  assign window_busy = cfg_request || (|window_stage);

  // The window's control runs from a request until its answer has been given, and the read data register
  // loads once, in the answer's cycle.
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_busy || cfg_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_window_data_gate (
    .clk         (clk),
    .enable      (window_stage[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_data_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_stage <= 3'd0;
      window_refused <= 1'b0;
      map_cfg_en <= 1'b0;
      corr_cfg_en <= 1'b0;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
    end
    else begin
      window_stage <= {window_stage[1:0], cfg_request};
      map_cfg_en <= 1'b0;
      corr_cfg_en <= 1'b0;
      if (cfg_request) begin
        window_refused <= window_refuse_now;
        map_cfg_en <= !window_refuse_now && !cfg_request_space;
        corr_cfg_en <= !window_refuse_now && cfg_request_space;
      end
      cfg_done <= window_stage[2];
      cfg_error <= window_stage[2] && window_refused;
    end
  end

  always_ff @(posedge window_data_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 64'd0;
    end
    else if (window_refused || cfg_request_write) begin
      cfg_rdata <= 64'd0;
    end
    else if (cfg_request_space) begin
      cfg_rdata <= corr_cfg_rdata;
    end
    else begin
      cfg_rdata <= {32'd0, map_cfg_rdata};
    end
  end

  assign map_cfg_we = cfg_request_write;
  assign map_cfg_addr = cfg_request_addr;
  assign map_cfg_wdata = cfg_request_wdata[31:0];
  assign corr_cfg_we = cfg_request_write;
  assign corr_cfg_addr = cfg_request_addr;
  assign corr_cfg_wdata = cfg_request_wdata;

  // STATUS
  assign ctl_capturing = capturing;
  assign ctl_held = held;
  assign ctl_analyzing = analyzing;
  assign ctl_pending = pending;
  assign ctl_armed = armed;
  assign ctl_held_slot = held_slot;
  assign ctl_last_slot = slot_count;
  assign ctl_job_slot_out = job_slot;
  assign ctl_drops = drops;
  assign ctl_releases = releases;
  assign ctl_tag_errors = tag_errors;
  assign ctl_missed = missed;

endmodule
