// Seeded random traffic on every port of the slice: streams with faults, window accesses, jobs and resets.
module random_slice_tb;
  import ula_bench_pkg::*;

  localparam int CFG_WAIT_LIMIT = 64;
  localparam int SET_COUNT = 4;

  // CLOCK
  logic clk = 1'b0;
  real clk_half_ns = 0.45211;
  longint clk_edges = 0;

  initial begin
    forever #(clk_half_ns) clk = ~clk;
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  // Inputs change on falling edges, and handshakes are read just ahead of the rising edge, as in the slice
  // testbench.
  event clk_sample;

  always @(negedge clk) begin
    #(clk_half_ns - 0.05);
    -> clk_sample;
  end

  // DESIGN
  logic rst_n = 1'b0;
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
  logic [15:0] ctl_held_slot;
  logic [15:0] ctl_last_slot;
  logic [15:0] ctl_job_slot_out;
  logic [15:0] ctl_drops;
  logic [15:0] ctl_releases;
  logic [15:0] ctl_tag_errors;
  logic [15:0] ctl_missed;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic rpt_last;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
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
    .ctl_held_slot (ctl_held_slot),
    .ctl_last_slot (ctl_last_slot),
    .ctl_job_slot_out (ctl_job_slot_out),
    .ctl_drops (ctl_drops),
    .ctl_releases (ctl_releases),
    .ctl_tag_errors (ctl_tag_errors),
    .ctl_missed (ctl_missed),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data (rpt_data),
    .rpt_last (rpt_last),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Scan inputs are not read in mode func, so they carry noise.
  always @(negedge clk) begin
    scan_in = 4'($urandom);
  end

  // RUN FIGURES
  longint beats_taken = 0;
  longint slots_queued = 0;
  longint faults_queued = 0;
  longint report_beats = 0;
  longint reports = 0;
  longint analyses = 0;
  longint cfg_accesses = 0;
  longint cfg_refused = 0;
  longint jobs = 0;
  longint resets = 0;
  bit analyzing_seen = 1'b0;

  always @(clk_sample) begin
    if (ctl_analyzing === 1'b1 && !analyzing_seen) begin
      analyses++;
    end
    analyzing_seen = ctl_analyzing === 1'b1;
  end

  // CONFIGURATION PORT
  // One request at a time, answered with cfg_done. Idle request fields carry noise.
  task automatic cfg_access(input bit write, input int space, input int address, input logic [63:0] data,
                            output logic [63:0] read_data, output bit refused);
    int waits;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_space = 1'(space);
    cfg_addr = 8'(address);
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_space = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = {$urandom, $urandom};
    cfg_accesses++;
    read_data = '0;
    refused = 1'b0;
    for (waits = 0; waits < CFG_WAIT_LIMIT; waits++) begin
      @(clk_sample);
      if (cfg_done === 1'b1) begin
        read_data = cfg_rdata;
        refused = cfg_error;
        break;
      end
    end
    cfg_refused += refused;
  endtask

  task automatic write_word(input int space, input int address, input logic [63:0] value);
    logic [63:0] unused;
    bit refused;
    cfg_access(1'b1, space, address, value, unused, refused);
  endtask

  task automatic read_word(input int space, input int address);
    logic [63:0] unused;
    bit refused;
    cfg_access(1'b0, space, address, 64'h0, unused, refused);
  endtask

  // MEMORIES
  int loaded_set = 0;

  task automatic write_user_words(input int set);
    for (int user = 0; user < 64; user++) begin
      if (set_present[set][user]) begin
        write_word(1, user, set_corr[set][user]);
        write_word(1, IMAGE_BASE + user, set_corr[set][IMAGE_BASE + user]);
      end
    end
  endtask

  task automatic load_slice(input int set);
    for (int word = 0; word < MAP_WORDS_USED; word++) begin
      write_word(0, word, {32'($urandom), set_map[set][word]});
    end
    for (int block = 0; block < RESOURCE_BLOCKS; block++) begin
      write_word(1, EQUALIZER_BASE + block, set_corr[set][EQUALIZER_BASE + block]);
    end
    write_user_words(set);
    loaded_set = set;
  endtask

  // A map word whose entries name only users that have starting corrections, with a legal kind.
  function automatic logic [31:0] random_map_word(input int set);
    logic [31:0] word;
    int users [$];
    for (int user = 0; user < 64; user++) begin
      if (set_present[set][user]) begin
        users.push_back(user);
      end
    end
    word = '0;
    for (int entry = 0; entry < 3; entry++) begin
      word[10*entry +: 6] = users.size() != 0 ? 6'(users[$urandom_range(users.size() - 1)]) : 6'd0;
      word[10*entry + 6 +: 3] = 3'($urandom_range(5));
    end
    return word;
  endfunction

  // A user's rotation and image words, with phi and f equal in both.
  task automatic write_random_user(input int set);
    int user;
    logic [15:0] phi;
    logic [15:0] frequency;
    logic [15:0] timing;
    int tries;
    user = $urandom_range(63);
    for (tries = 0; tries < 64 && !set_present[set][user]; tries++) begin
      user = (user + 1) % 64;
    end
    if (!set_present[set][user]) begin
      return;
    end
    phi = 16'($urandom);
    frequency = 16'($urandom_range(2047)) - 16'd1024;
    timing = 16'($urandom_range(511)) - 16'd256;
    write_word(1, user, {16'h0, frequency, timing, phi});
    write_word(1, IMAGE_BASE + user, {frequency, phi, 16'($urandom_range(4095)) - 16'd2048,
                                      16'($urandom_range(4095)) - 16'd2048});
  endtask

  // JOBS
  task automatic arm_job(input logic [15:0] slot);
    @(negedge clk);
    ctl_arm = 1'b1;
    ctl_job_slot = slot;
    @(negedge clk);
    ctl_arm = 1'b0;
    ctl_job_slot = 16'($urandom);
    jobs++;
  endtask

  // Mostly the held slot, so that analyses run, and now and then an older or newer one.
  function automatic logic [15:0] job_slot();
    int pick;
    pick = $urandom_range(99);
    if (ctl_held === 1'b1) begin
      if (pick < 70) return ctl_held_slot;
      if (pick < 85) return ctl_held_slot + 16'd1;
      return ctl_held_slot - 16'd1;
    end
    if (pick < 60) return ctl_last_slot + 16'd1;
    if (pick < 90) return ctl_last_slot;
    return 16'($urandom);
  endfunction

  // RESET
  task automatic reset_slice(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  // HOST
  // One thread for the window, the jobs and the reset, so that no two requests meet. After a reset the starting
  // corrections are written again before anything else, since the slice leaves them undefined.
  task automatic host(input longint reset_at);
    int pick;
    bit reset_done;
    reset_done = 1'b0;
    forever begin
      if (!reset_done && clk_edges >= reset_at) begin
        reset_slice($urandom_range(4, 40));
        write_user_words(loaded_set);
        reset_done = 1'b1;
      end
      pick = $urandom_range(99);
      if (pick < 25) begin
        repeat ($urandom_range(1, 400)) @(negedge clk);
      end else if (pick < 45) begin
        read_word($urandom_range(1), $urandom_range(255));
      end else if (pick < 50) begin
        write_word(0, $urandom_range(MAP_WORDS_USED - 1), {32'($urandom), random_map_word(loaded_set)});
      end else if (pick < 55) begin
        write_word(1, EQUALIZER_BASE + $urandom_range(RESOURCE_BLOCKS - 1),
                   {32'h0, 16'($urandom_range(16383)) - 16'd8192, 16'($urandom_range(16383))});
      end else if (pick < 60) begin
        write_random_user(loaded_set);
      end else if (pick < 72) begin
        write_user_words(loaded_set);
      end else if (pick < 88) begin
        arm_job(job_slot());
      end else if (pick < 91) begin
        load_slice($urandom_range(SET_COUNT - 1));
      end else begin
        repeat ($urandom_range(1000, 6000)) @(negedge clk);
      end
    end
  endtask

  // BIN STREAM
  logic [81:0] stream_queue [$];
  int stream_gap_percent = 0;

  // Slots of the loaded set mostly and some of another, a fifth of them with a fault.
  task automatic queue_slot();
    int set;
    int fault;
    int position;
    logic [81:0] entry;
    set = $urandom_range(99) < 80 ? loaded_set : $urandom_range(SET_COUNT - 1);
    fault = $urandom_range(99);
    position = $urandom_range(SLOT_BEATS - 2);
    stream_gap_percent = $urandom_range(3) == 0 ? $urandom_range(60) : 0;
    slots_queued++;
    if (fault >= 80) begin
      faults_queued++;
    end
    for (int index = 0; index < SLOT_BEATS; index++) begin
      entry = {2'b00, set_beat[set][index]};
      if (fault >= 80 && fault < 85 && index == position) begin
        entry[79:64] = 16'($urandom);
      end
      if (fault >= 85 && fault < 88 && (index == position || index == position + 1)) begin
        entry = {2'b00, set_beat[set][index == position ? position + 1 : position]};
      end
      if (fault >= 88 && fault < 91 && index == position) begin
        continue;
      end
      if (fault >= 91 && fault < 94 && index == position) begin
        stream_queue.push_back(entry);
      end
      if (fault >= 94 && fault < 97 && index > position) begin
        break;
      end
      if ($urandom_range(3) == 0) begin
        entry[79:77] = 3'($urandom);
      end
      stream_queue.push_back(entry);
    end
    if (fault >= 97) begin
      repeat ($urandom_range(1, 60)) begin
        stream_queue.push_back({2'b00, 16'($urandom), $urandom, $urandom});
      end
    end
  endtask

  initial begin : stream_driver
    bit taken;
    forever begin
      @(clk_sample);
      taken = bin_valid && bin_ready === 1'b1;
      if (taken) begin
        void'(stream_queue.pop_front());
        beats_taken++;
      end

      @(negedge clk);
      if (stream_queue.size() != 0 && ((bin_valid && !taken) || $urandom_range(99) >= stream_gap_percent)) begin
        bin_valid = 1'b1;
        bin_data = stream_queue[0][63:0];
        bin_tag = stream_queue[0][79:64];
      end else begin
        bin_valid = 1'b0;
        bin_data = {$urandom, $urandom};
        bin_tag = 16'($urandom);
      end
    end
  end

  task automatic stream_feeder();
    forever begin
      @(negedge clk);
      if (stream_queue.size() < 64) begin
        if ($urandom_range(9) == 0) begin
          repeat ($urandom_range(100, 3000)) @(negedge clk);
        end
        queue_slot();
      end
    end
  endtask

  // SLICE REPORT
  int ready_percent = 100;

  task automatic report_sink();
    forever begin
      @(negedge clk);
      rpt_ready = $urandom_range(99) < ready_percent;
      if ($urandom_range(999) == 0) begin
        case ($urandom_range(4))
          0: ready_percent = 100;
          1: ready_percent = 90;
          2: ready_percent = 50;
          3: ready_percent = 10;
          default: ready_percent = 0;
        endcase
      end
    end
  endtask

  always @(clk_sample) begin
    if (rpt_valid === 1'b1 && rpt_ready) begin
      report_beats++;
      reports += rpt_last === 1'b1;
    end
  end

  // MAIN
  initial begin
    longint cycles;
    string names [8];
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    names = '{"workload", "twenty_users", "channel_image", "scale_extremes", "one_symbol_user", "image_three_users",
              "dmrs_image", "kind0_only_user"};
    names.shuffle();
    for (int set = 0; set < SET_COUNT; set++) begin
      load_set(set, names[set]);
    end
    $display("random run: %0d cycles, sets %s, %s, %s and %s", cycles, names[0], names[1], names[2], names[3]);

    repeat ($urandom_range(4, 20)) @(negedge clk);
    rst_n = 1'b1;
    load_slice(0);
    fork
      host(cycles * $urandom_range(30, 70) / 100);
      stream_feeder();
      report_sink();
    join_none

    wait (clk_edges >= cycles);
    $display("RANDOM DONE: %0d cycles, %0d slots queued (%0d with a fault), %0d beats taken, %0d analyses, %0d reports (%0d beats), %0d window accesses (%0d refused), %0d jobs, %0d resets",
             clk_edges, slots_queued, faults_queued, beats_taken, analyses, reports, report_beats, cfg_accesses,
             cfg_refused, jobs, resets);
    $display("RANDOM DONE: since the last reset %0d drops, %0d releases, %0d tag errors, %0d missed jobs",
             ctl_drops, ctl_releases, ctl_tag_errors, ctl_missed);
    $finish;
  end

endmodule
