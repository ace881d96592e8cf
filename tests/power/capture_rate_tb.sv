// Slice netlist capturing a slot at the carriers' bin rate, for its activity over one window.
`timescale 1ns/10fs
module capture_rate_tb;
  import ula_bench_pkg::*;

  localparam real CLK_HALF_NS = 0.45211;
  localparam longint SLOT_CYCLES = 552960;
  localparam int CFG_WAIT_LIMIT = 64;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint clk_edges = 0;

  always #(CLK_HALF_NS) clk = ~clk;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  // DESIGN
  logic bin_valid = 1'b0;
  logic [63:0] bin_data = '0;
  logic [15:0] bin_tag = '0;
  logic bin_ready;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic cfg_space = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [63:0] cfg_wdata = '0;
  logic cfg_done;
  logic cfg_error;
  logic [63:0] cfg_rdata;
  logic ctl_arm = 1'b0;
  logic [15:0] ctl_job_slot = '0;
  logic ctl_capturing;
  logic ctl_held;
  logic ctl_analyzing;
  logic ctl_pending;
  logic ctl_armed;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic [3:0] scan_out;

  ula_slice dut (
    .clk (clk),
    .rst_n (rst_n),
    .bin_valid (bin_valid),
    .bin_data (bin_data),
    .bin_tag (bin_tag),
    .bin_ready (bin_ready),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_space (cfg_space),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done),
    .cfg_error (cfg_error),
    .cfg_rdata (cfg_rdata),
    .ctl_arm (ctl_arm),
    .ctl_job_slot (ctl_job_slot),
    .ctl_capturing (ctl_capturing),
    .ctl_held (ctl_held),
    .ctl_analyzing (ctl_analyzing),
    .ctl_pending (ctl_pending),
    .ctl_armed (ctl_armed),
    .ctl_held_slot (),
    .ctl_last_slot (),
    .ctl_job_slot_out (),
    .ctl_drops (),
    .ctl_releases (),
    .ctl_tag_errors (),
    .ctl_missed (),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b1),
    .rpt_data (rpt_data),
    .rpt_last (rpt_last),
    .scan_en (1'b0),
    .scan_in (4'b0),
    .scan_out (scan_out)
  );

  // CONFIGURATION
  // Requests change on the falling edge, as in the slice testbench, and each waits for its one-cycle answer.
  task automatic write_word(input int space, input int address, input logic [63:0] value);
    int waits;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_space = 1'(space);
    cfg_addr = 8'(address);
    cfg_wdata = value;
    @(negedge clk);
    cfg_valid = 1'b0;
    waits = 0;
    while (!cfg_done) begin
      @(negedge clk);
      waits++;
      if (waits > CFG_WAIT_LIMIT) begin
        $fatal(1, "FAIL write of space %0d word %0d never answered", space, address);
      end
    end
    if (cfg_error) begin
      $fatal(1, "FAIL write of space %0d word %0d gave cfg_error", space, address);
    end
  endtask

  // The map, the equalizer and the starting corrections of every user that the map names.
  task automatic configure(input int set);
    for (int word = 0; word < MAP_WORDS_USED; word++) begin
      write_word(0, word, {32'h0, set_map[set][word]});
    end
    for (int block = 0; block < RESOURCE_BLOCKS; block++) begin
      write_word(1, EQUALIZER_BASE + block, set_corr[set][EQUALIZER_BASE + block]);
    end
    for (int user = 0; user < 64; user++) begin
      if (set_present[set][user]) begin
        write_word(1, user, set_corr[set][user]);
        write_word(1, IMAGE_BASE + user, set_corr[set][IMAGE_BASE + user]);
      end
    end
  endtask

  // WINDOW
  longint window_cycles;
  int slot_beats;
  string activity_file;
  longint window_start_edge;
  realtime window_start;
  int beats_taken = 0;
  int stalls = 0;
  int analyzing_cycles = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (window_start_edge > 0) begin
      if (bin_valid && bin_ready) begin
        beats_taken++;
      end
      if (bin_valid && !bin_ready) begin
        stalls++;
      end
      if (ctl_analyzing) begin
        analyzing_cycles++;
      end
      if (!ctl_capturing) begin
        idle_cycles++;
      end
    end
  end

  // Beat k is offered at cycle floor(k * SLOT_CYCLES / slot_beats) of the window, so the beats of a slot spread
  // evenly over its cycles. Between beats the data and tag hold, as from a front end's output register.
  task automatic stream(input int set);
    longint cycle;
    longint next_cycle;
    int beat;
    beat = 0;
    next_cycle = 0;
    for (cycle = 0; cycle < window_cycles; cycle++) begin
      if (cycle == next_cycle && beat < SLOT_BEATS) begin
        bin_valid = 1'b1;
        bin_data = set_beat[set][beat][63:0];
        bin_tag = set_beat[set][beat][79:64];
        beat++;
        next_cycle = (longint'(beat) * SLOT_CYCLES) / slot_beats;
      end else begin
        bin_valid = 1'b0;
      end
      @(negedge clk);
    end
    bin_valid = 1'b0;
  endtask

  initial begin
    int expected_beats;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = 27648;
    end
    if (!$value$plusargs("slot_beats=%d", slot_beats)) begin
      slot_beats = SLOT_BEATS;
    end
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "capture.saif";
    end
    window_start_edge = 0;
    load_set(0, "workload");
    if (set_users[0] < 0 || set_tag_faults[0] != 0) begin
      $fatal(1, "FAIL dataset workload: users %0d, %0d beats out of order", set_users[0], set_tag_faults[0]);
    end

    // Reset, configuration and job
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (!bin_ready || ctl_capturing || ctl_held || ctl_analyzing) begin
      $fatal(1, "FAIL slice not idle after reset");
    end
    configure(0);
    @(negedge clk);
    ctl_arm = 1'b1;
    ctl_job_slot = 16'd0;
    @(negedge clk);
    ctl_arm = 1'b0;
    repeat (8) @(negedge clk);
    if (!ctl_armed) begin
      $fatal(1, "FAIL the job for slot 0 is not armed");
    end

    // Activity from the first beat to the window's end
    $dumpfile(activity_file);
    $dumpvars(0, dut);
    window_start = $realtime;
    window_start_edge = clk_edges + 1;
    stream(0);
    expected_beats = int'((window_cycles * slot_beats + SLOT_CYCLES - 1) / SLOT_CYCLES);

    $display("FIGURE window_start_ps %0d", longint'(window_start * 1000.0));
    $display("FIGURE window_end_ps %0d", longint'($realtime * 1000.0));
    $display("FIGURE window_cycles %0d", clk_edges + 1 - window_start_edge);
    $display("FIGURE beats %0d", beats_taken);
    $display("FIGURE beat_spacing_cycles %0.2f", real'(SLOT_CYCLES) / slot_beats);
    if (clk_edges + 1 - window_start_edge != window_cycles) begin
      $fatal(1, "FAIL the window took %0d cycles, %0d asked", clk_edges + 1 - window_start_edge, window_cycles);
    end
    if (beats_taken != expected_beats || stalls != 0) begin
      $fatal(1, "FAIL %0d beats taken and %0d stalls, %0d beats expected", beats_taken, stalls, expected_beats);
    end
    if (analyzing_cycles != 0 || idle_cycles > 4) begin
      $fatal(1, "FAIL %0d cycles analyzing and %0d not capturing in the window", analyzing_cycles, idle_cycles);
    end
    $display("CAPTURE PASS");
    $finish;
  end

endmodule
