// Seeded random traffic on every port of the top: six streams, the report stream, APB, and both resets.
module random_top_tb;
  import ula_bench_pkg::*;

  localparam int SLICES = 6;
  localparam int SET_COUNT = 4;
  localparam int APB_WAIT_LIMIT = 400;

  // Register offsets inside a slice's block
  localparam int STATUS = 'h00;
  localparam int SLOT = 'h04;
  localparam int JOB = 'h10;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real clk_half_ns = 0.45211;
  longint clk_edges = 0;

  initial begin
    forever #(clk_half_ns) clk = ~clk;
  end

  // pclk starts off the clk grid, as the two clocks are asynchronous
  initial begin
    #(2.3);
    forever #(5.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  // Inputs change on falling edges, and handshakes are read just ahead of the rising edge, as in the top
  // testbench.
  event clk_sample;
  event pclk_sample;

  always @(negedge clk) begin
    #(clk_half_ns - 0.05);
    -> clk_sample;
  end

  always @(negedge pclk) begin
    #(4.5);
    -> pclk_sample;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [5:0] bin_valid;
  logic [5:0] bin_ready;
  logic [383:0] bin_data;
  logic [95:0] bin_tag;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic res_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [27:0] scan_in = '0;
  logic [27:0] scan_out;

  katla_ula dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .bin_valid (bin_valid),
    .bin_ready (bin_ready),
    .bin_data (bin_data),
    .bin_tag (bin_tag),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata (res_tdata),
    .res_tlast (res_tlast),
    .res_tuser (res_tuser),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb (apb_pstrb),
    .apb_pprot (apb_pprot),
    .apb_pready (apb_pready),
    .apb_prdata (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Scan inputs are not read in mode func, so they carry noise.
  always @(negedge clk) begin
    scan_in = 28'($urandom);
  end

  // RUN FIGURES
  longint beats_taken [SLICES];
  longint slots_queued = 0;
  longint faults_queued = 0;
  longint headers = 0;
  longint missed_headers = 0;
  longint result_beats = 0;
  longint user_beats = 0;
  longint transfers = 0;
  longint slave_errors = 0;
  longint window_words = 0;
  longint jobs = 0;
  longint core_resets = 0;
  longint apb_resets = 0;

  // APB
  // One transfer at a time, with an idle cycle after it. Idle address and data carry noise.
  logic [31:0] holding_value = '0;
  bit holding_known = 1'b0;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, output logic [31:0] read_data, output bit slave_error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'($urandom);
    apb_pstrb = write ? strobes : 4'b0000;
    apb_pprot = 3'($urandom);
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; waits < APB_WAIT_LIMIT; waits++) begin
      @(pclk_sample);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 16'($urandom);
    apb_pwdata = $urandom;
    transfers++;
    slave_errors += slave_error;
  endtask

  function automatic logic [15:0] slice_register(input int slice, input int offset);
    return 16'('h100 + 'h20 * slice + offset);
  endfunction

  function automatic logic [15:0] window(input int slice, input int space, input int word, input int half);
    return 16'('h8000 + 'h1000 * slice + 'h800 * space + 8 * word + 4 * half);
  endfunction

  task automatic apb_read(input logic [15:0] address, output logic [31:0] value);
    bit slave_error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, value, slave_error);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobes);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(1'b1, address, value, strobes, unused, slave_error);
  endtask

  // Half 0 is left out when the holding register already holds the low word, as the top testbench does.
  task automatic window_write(input int slice, input int space, input int word, input logic [63:0] value);
    if (!(holding_known && holding_value == value[31:0])) begin
      apb_write(window(slice, space, word, 0), value[31:0], 4'hF);
      holding_known = 1'b1;
      holding_value = value[31:0];
    end
    apb_write(window(slice, space, word, 1), value[63:32], 4'hF);
    window_words++;
  endtask

  // MEMORIES
  typedef struct {
    int space;
    int word;
    logic [63:0] value;
  } window_word_t;

  int loaded_set [SLICES];
  bit loaded [SLICES];

  task automatic write_words(input int slice, input window_word_t words [$]);
    words.sort() with (item.value[31:0]);
    foreach (words[index]) begin
      window_write(slice, words[index].space, words[index].word, words[index].value);
    end
  endtask

  task automatic write_user_words(input int slice);
    window_word_t words [$];
    int set;
    set = loaded_set[slice];
    for (int user = 0; user < 64; user++) begin
      if (set_present[set][user]) begin
        words.push_back('{1, user, set_corr[set][user]});
        words.push_back('{1, IMAGE_BASE + user, set_corr[set][IMAGE_BASE + user]});
      end
    end
    write_words(slice, words);
  endtask

  task automatic load_slice(input int slice, input int set);
    window_word_t words [$];
    for (int word = 0; word < MAP_WORDS_USED; word++) begin
      words.push_back('{0, word, {32'($urandom), set_map[set][word]}});
    end
    for (int block = 0; block < RESOURCE_BLOCKS; block++) begin
      words.push_back('{1, EQUALIZER_BASE + block, set_corr[set][EQUALIZER_BASE + block]});
    end
    for (int user = 0; user < 64; user++) begin
      if (set_present[set][user]) begin
        words.push_back('{1, user, set_corr[set][user]});
        words.push_back('{1, IMAGE_BASE + user, set_corr[set][IMAGE_BASE + user]});
      end
    end
    loaded_set[slice] = set;
    write_words(slice, words);
    loaded[slice] = 1'b1;
  endtask

  // A user's rotation and image words, with phi and f equal in both, or an equalizer word.
  task automatic write_random_word(input int slice);
    int set;
    int user;
    logic [15:0] phi;
    logic [15:0] frequency;
    set = loaded_set[slice];
    if ($urandom_range(1) == 0) begin
      window_write(slice, 1, EQUALIZER_BASE + $urandom_range(RESOURCE_BLOCKS - 1),
                   {32'h0, 16'($urandom_range(16383)) - 16'd8192, 16'($urandom_range(16383))});
      return;
    end
    user = $urandom_range(63);
    for (int tries = 0; tries < 64 && !set_present[set][user]; tries++) begin
      user = (user + 1) % 64;
    end
    if (!set_present[set][user]) begin
      return;
    end
    phi = 16'($urandom);
    frequency = 16'($urandom_range(2047)) - 16'd1024;
    window_write(slice, 1, user, {16'h0, frequency, 16'($urandom_range(511)) - 16'd256, phi});
    window_write(slice, 1, IMAGE_BASE + user, {frequency, phi, 16'($urandom_range(4095)) - 16'd2048,
                                               16'($urandom_range(4095)) - 16'd2048});
  endtask

  // JOBS
  // A loaded slice gets mostly its held slot, so that analyses run. A slice without memories gets a slot well
  // behind its latest slot start and other than its held slot, so that its jobs release or miss and never
  // analyze.
  task automatic arm_job(input int slice);
    logic [31:0] status;
    logic [31:0] slot;
    logic [15:0] held_slot;
    logic [15:0] last_slot;
    logic [15:0] job;
    bit held;
    int pick;
    apb_read(slice_register(slice, STATUS), status);
    apb_read(slice_register(slice, SLOT), slot);
    held = status[1] === 1'b1;
    held_slot = status[31:16];
    last_slot = slot[15:0];
    pick = $urandom_range(99);
    if (loaded[slice]) begin
      if (held) begin
        job = pick < 70 ? held_slot : (pick < 85 ? held_slot + 16'd1 : held_slot - 16'd1);
      end else begin
        job = pick < 60 ? last_slot + 16'd1 : last_slot;
      end
    end else begin
      if ($isunknown(slot) || last_slot == 16'hFFFF || last_slot < 16'd8) begin
        return;
      end
      job = last_slot - 16'd8;
      if (held && held_slot == job) begin
        return;
      end
    end
    apb_write(slice_register(slice, JOB), {16'h0, job}, 4'hF);
    jobs++;
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    logic [31:0] unused;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      repeat (cycles) @(negedge clk);
      apb_read(slice_register($urandom_range(SLICES - 1), STATUS), unused);
    join
    @(negedge clk);
    rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
    holding_known = 1'b0;
    apb_resets++;
  endtask

  // HOST
  // After the core reset the starting corrections of every loaded slice are written again before anything
  // else, since a slice that was analyzing leaves them undefined.
  task automatic host(input longint reset_at);
    int pick;
    int slice;
    int block;
    logic [31:0] unused;
    bit reset_done;
    reset_done = 1'b0;
    forever begin
      if (!reset_done && clk_edges >= reset_at) begin
        core_reset($urandom_range(10, 60));
        for (int index = 0; index < SLICES; index++) begin
          if (loaded[index]) begin
            write_user_words(index);
          end
        end
        reset_done = 1'b1;
      end
      pick = $urandom_range(99);
      slice = $urandom_range(SLICES - 1);
      if (!loaded[slice] && pick >= 33 && pick < 85 && $urandom_range(3) != 0) begin
        for (int index = 0; index < SLICES; index++) begin
          if (loaded[(slice + index) % SLICES]) begin
            slice = (slice + index) % SLICES;
            break;
          end
        end
      end
      if (pick < 10) begin
        repeat ($urandom_range(1, 1000)) @(negedge clk);
      end else if (pick < 25) begin
        block = $urandom_range(7);
        apb_read(16'('h100 + 'h20 * block + 4 * $urandom_range(7)), unused);
      end else if (pick < 27) begin
        apb_read(16'(4 * $urandom_range(1)), unused);
      end else if (pick < 28) begin
        apb_read(16'($urandom), unused);
      end else if (pick < 30) begin
        apb_write(slice_register(slice, 4 * $urandom_range(3)), $urandom, 4'hF);
      end else if (pick < 32) begin
        apb_write(slice_register(slice, JOB), $urandom, 4'($urandom_range(14)));
      end else if (pick < 33) begin
        apb_write(16'($urandom), $urandom, 4'($urandom));
        holding_known = 1'b0;
      end else if (pick < 40) begin
        if (loaded[slice]) begin
          block = $urandom_range(255);
          apb_read(window(slice, $urandom_range(1), block, 0), unused);
          apb_read(window(slice, 0, 0, 1), unused);
        end
      end else if (pick < 45) begin
        if (loaded[slice]) begin
          write_random_word(slice);
        end
      end else if (pick < 55) begin
        if (loaded[slice]) begin
          write_user_words(slice);
        end
      end else if (pick < 85) begin
        arm_job(slice);
      end else if (pick < 86) begin
        load_slice(slice, $urandom_range(SET_COUNT - 1));
      end else if (pick < 87) begin
        if (apb_resets < 2) begin
          apb_reset($urandom_range(1, 4));
        end
      end else begin
        repeat ($urandom_range(1000, 5000)) @(negedge clk);
      end
    end
  endtask

  // BIN STREAMS
  // Each stream has its own queue and feeder: slots of its slice's set mostly, a fifth of them with a fault.
  for (genvar n = 0; n < SLICES; n++) begin : streams
    logic [81:0] queue [$];
    int gap_percent = 0;
    logic valid = 1'b0;
    logic [63:0] data = '0;
    logic [15:0] tag = '0;

    assign bin_valid[n] = valid;
    assign bin_data[64*n +: 64] = data;
    assign bin_tag[16*n +: 16] = tag;

    task automatic queue_slot();
      int set;
      int fault;
      int position;
      logic [81:0] entry;
      set = loaded[n] && $urandom_range(99) < 80 ? loaded_set[n] : $urandom_range(SET_COUNT - 1);
      fault = $urandom_range(99);
      position = $urandom_range(SLOT_BEATS - 2);
      gap_percent = $urandom_range(3) == 0 ? $urandom_range(60) : 0;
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
          queue.push_back(entry);
        end
        if (fault >= 94 && fault < 97 && index > position) begin
          break;
        end
        if ($urandom_range(3) == 0) begin
          entry[79:77] = 3'($urandom);
        end
        queue.push_back(entry);
      end
      if (fault >= 97) begin
        repeat ($urandom_range(1, 60)) begin
          queue.push_back({2'b00, 16'($urandom), $urandom, $urandom});
        end
      end
    endtask

    initial begin : feeder
      wait (rst_n === 1'b1);
      forever begin
        @(negedge clk);
        if (queue.size() < 64) begin
          if ($urandom_range(9) == 0) begin
            repeat ($urandom_range(100, 6000)) @(negedge clk);
          end
          queue_slot();
        end
      end
    end

    initial begin : driver
      bit taken;
      beats_taken[n] = 0;
      forever begin
        @(clk_sample);
        taken = valid && bin_ready[n] === 1'b1;
        if (taken) begin
          void'(queue.pop_front());
          beats_taken[n]++;
        end

        @(negedge clk);
        if (queue.size() != 0 && ((valid && !taken) || $urandom_range(99) >= gap_percent)) begin
          valid = 1'b1;
          data = queue[0][63:0];
          tag = queue[0][79:64];
        end else begin
          valid = 1'b0;
          data = {$urandom, $urandom};
          tag = 16'($urandom);
        end
      end
    end
  end

  // RESULTS
  int ready_percent = 100;

  always @(negedge clk) begin
    res_tready = $urandom_range(99) < ready_percent;
    if ($urandom_range(1999) == 0) begin
      case ($urandom_range(4))
        0: ready_percent = 100;
        1: ready_percent = 90;
        2: ready_percent = 50;
        3: ready_percent = 10;
        default: ready_percent = 0;
      endcase
    end
  end

  always @(clk_sample) begin
    if (res_tvalid === 1'b1 && res_tready) begin
      result_beats++;
      if (res_tuser === 1'b1) begin
        headers++;
        missed_headers += res_tdata[51] === 1'b1;
        user_beats += 2 * int'(res_tdata[31:24]);
      end
    end
  end

  // MAIN
  initial begin
    longint cycles;
    string names [8];
    int first;
    longint beats;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 250000;
    end
    names = '{"workload", "twenty_users", "channel_image", "scale_extremes", "one_symbol_user", "image_three_users",
              "dmrs_image", "kind0_only_user"};
    names.shuffle();
    for (int set = 0; set < SET_COUNT; set++) begin
      load_set(set, names[set]);
    end
    foreach (loaded[slice]) begin
      loaded[slice] = 1'b0;
      loaded_set[slice] = 0;
    end
    first = $urandom_range(SLICES - 1);
    $display("random run: %0d cycles, sets %s, %s, %s and %s, slices %0d and %0d loaded first", cycles, names[0],
             names[1], names[2], names[3], first, (first + 3) % SLICES);

    // Both resets from power-up, each released on its own clock
    repeat ($urandom_range(2, 5)) @(negedge pclk);
    presetn = 1'b1;
    repeat ($urandom_range(10, 30)) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        load_slice(first, 0);
        load_slice((first + 3) % SLICES, 1);
        host(cycles * $urandom_range(40, 80) / 100);
      end
    join_none

    wait (clk_edges >= cycles);
    beats = 0;
    foreach (beats_taken[slice]) begin
      beats += beats_taken[slice];
    end
    $display("RANDOM DONE: %0d clk cycles, %0d slots queued (%0d with a fault), %0d beats taken, %0d reports (%0d missed, %0d user beats), %0d result beats",
             clk_edges, slots_queued, faults_queued, beats, headers, missed_headers, user_beats, result_beats);
    $display("RANDOM DONE: %0d APB transfers (%0d with PSLVERR), %0d window words, %0d jobs, %0d core resets, %0d APB resets",
             transfers, slave_errors, window_words, jobs, core_resets, apb_resets);
    $finish;
  end

endmodule
