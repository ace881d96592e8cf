// Top-level testbench: six bin streams, the report stream and the host on APB.
module katla_ula_tb;
  import ula_bench_pkg::*;

  localparam int SLICES = 6;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int LATE_WORDS = 24;            // at most 3.2 us of window writes, against 3.9 us for a slot
  localparam int SKID_SET = 6;               // dmrs_image, for slice 1 after the core reset
  localparam int STORE_SET = 7;              // scale_extremes, for slice 2 after the core reset
  localparam int TWIN = -2;                  // expected set of a report kept for comparison
  localparam int TWIN_USER = 50;             // QPSK on resource block 50 of symbol 13
  localparam int TWIN_WORD = 17 * 13 + 16;   // map word of that block
  localparam logic [31:0] ID_VALUE = 32'h4B554C41;

  // Register offsets inside a slice's block
  localparam int STATUS = 'h00;
  localparam int SLOT = 'h04;
  localparam int DROPS = 'h08;
  localparam int ERRORS = 'h0C;
  localparam int JOB = 'h10;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_half_ns = 0.45211;
  longint clk_edges = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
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

  // Stimulus changes on falling edges and outputs are sampled just ahead of each rising edge. The simulator runs
  // nonblocking assignments in initial blocks as blocking ones, so stimulus on the rising edge would race the design.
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

  // ERRORS AND VERDICT
  int error_count = 0;
  string first_error = "";

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    end
    $finish;
  endtask

  task automatic error(input string message);
    $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clk_edges, message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count >= 10) begin
      finish_run();
    end
  endtask

  initial begin
    int limit_us;
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = test == "workload" ? 400 : 100;
    end
    #(limit_us * 1000.0);
    error($sformatf("watchdog: the run is still going after %0d us", limit_us));
    finish_run();
  end

  // APB HOST
  // Transfers run in one engine process, fed by a queue, so that each call site stays small.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    bit expect_error;
    bit release_reset;
    string what;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_tickets = 0;
  int apb_finished = 0;
  event apb_done;
  logic [31:0] apb_result_data [int];
  bit apb_result_error [int];
  bit apb_result_abandoned [int];

  // A transfer starts on the falling pclk edge after its request is queued. One that asks for it releases
  // presetn there too, so that its setup phase meets the first rising edge out of reset.
  initial begin : apb_engine
    apb_request_t request;
    int waits;
    int ticket;
    bit abandoned;
    logic [31:0] read_data;
    bit slave_error;
    ticket = 0;
    forever begin
      @(negedge pclk);
      if (apb_requests.size() == 0) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        continue;
      end
      request = apb_requests.pop_front();
      if (request.release_reset) begin
        presetn = 1'b1;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : 32'($urandom);
      apb_pstrb = request.write ? request.strobes : 4'b0000;
      apb_pprot = 3'($urandom);
      @(negedge pclk);
      apb_penable = 1'b1;

      waits = 0;
      abandoned = 1'b0;
      forever begin
        @(pclk_sample);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          error($sformatf("%s: APB access to %h never completed", request.what, request.address));
          abandoned = 1'b1;
          break;
        end
      end
      read_data = apb_prdata;
      slave_error = apb_pslverr;

      if (!abandoned) begin
        if (waits == 0) begin
          error($sformatf("%s: APB access to %h completed without a wait state", request.what, request.address));
        end
        if (!request.write && slave_error && read_data != 32'h0) begin
          error($sformatf("%s: read of %h gave %h with PSLVERR, not zero", request.what, request.address, read_data));
        end
        if (request.check && slave_error != request.expect_error) begin
          error($sformatf("%s: %s %h gave PSLVERR %0d, expected %0d", request.what, request.write ? "write to" : "read of",
                          request.address, slave_error, request.expect_error));
        end else if (request.check && !request.write && (read_data & request.mask) != (request.expected & request.mask)) begin
          error($sformatf("%s: read of %h gave %h, expected %h under mask %h", request.what, request.address, read_data,
                          request.expected, request.mask));
        end
      end
      apb_result_data[ticket] = read_data;
      apb_result_error[ticket] = slave_error;
      apb_result_abandoned[ticket] = abandoned;
      ticket++;
      apb_finished = ticket;
      -> apb_done;
    end
  end

  task automatic apb_call(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobes, input bit check, input logic [31:0] expected,
                          input logic [31:0] mask, input bit expect_error, input bit release_reset, input string what,
                          output logic [31:0] read_data, output bit slave_error, output bit abandoned);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    request.expect_error = expect_error;
    request.release_reset = release_reset;
    request.what = what;
    ticket = apb_tickets;
    apb_tickets++;
    apb_requests.push_back(request);
    while (apb_finished <= ticket) begin
      @(apb_done);
    end
    read_data = apb_result_data[ticket];
    slave_error = apb_result_error[ticket];
    abandoned = apb_result_abandoned[ticket];
    apb_result_data.delete(ticket);
    apb_result_error.delete(ticket);
    apb_result_abandoned.delete(ticket);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] value, output bit slave_error);
    bit abandoned;
    apb_call(1'b0, address, 32'h0, 4'h0, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, "read", value, slave_error, abandoned);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobes,
                           output bit slave_error);
    logic [31:0] unused;
    bit abandoned;
    apb_call(1'b1, address, value, strobes, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, "write", unused, slave_error, abandoned);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input bit expect_error, input string what);
    logic [31:0] value;
    bit slave_error;
    bit abandoned;
    apb_call(1'b0, address, 32'h0, 4'h0, 1'b1, expected, mask, expect_error, 1'b0, what, value, slave_error, abandoned);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              input bit expect_error, input string what);
    logic [31:0] unused;
    bit slave_error;
    bit abandoned;
    apb_call(1'b1, address, value, strobes, 1'b1, 32'h0, 32'h0, expect_error, 1'b0, what, unused, slave_error, abandoned);
    if (address >= 16'h8000 && address < 16'hE000 && !address[2]) begin
      holding_known = !slave_error && !abandoned;
      holding_value = value;
    end
  endtask

  // The first transfer after an APB reset, started on the edge that releases presetn.
  task automatic release_with_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit slave_error;
    bit abandoned;
    apb_call(1'b0, address, 32'h0, 4'h0, 1'b1, expected, 32'hFFFF_FFFF, 1'b0, 1'b1, what, value, slave_error, abandoned);
  endtask

  function automatic logic [15:0] slice_register(input int slice, input int offset);
    return 16'('h100 + 'h20 * slice + offset);
  endfunction

  function automatic logic [15:0] window(input int slice, input int space, input int word, input int half);
    return 16'('h8000 + 'h1000 * slice + 'h800 * space + 8 * word + 4 * half);
  endfunction

  // WINDOW ACCESS
  bit holding_known = 1'b0;
  logic [31:0] holding_value = '0;

  always @(negedge presetn) begin
    holding_known = 1'b0;
  end

  // Half 0 is left out when the write holding register already holds the low word, which saves a third of the
  // time to load a map with repeated words.
  task automatic window_write(input int slice, input int space, input int word, input logic [63:0] value,
                              input bit expect_error, input string what);
    if (!(holding_known && holding_value == value[31:0])) begin
      expect_write(window(slice, space, word, 0), value[31:0], 4'hF, 1'b0, what);
    end
    expect_write(window(slice, space, word, 1), value[63:32], 4'hF, expect_error, what);
  endtask

  task automatic expect_word(input int slice, input int space, input int word, input logic [63:0] expected,
                             input string what);
    for (int half = 0; half < 2; half++) begin
      expect_read(window(slice, space, word, half), half == 0 ? expected[31:0] : expected[63:32], 32'hFFFF_FFFF, 1'b0,
                  $sformatf("%s, slice %0d space %0d word %0d half %0d", what, slice, space, word, half));
    end
  endtask

  task automatic load_dataset(input int index, input string name);
    load_set(index, name);
    if (set_users[index] < 0 || set_tag_faults[index] != 0) begin
      error($sformatf("dataset %s: users %0d, %0d beats out of stream order", name, set_users[index],
                      set_tag_faults[index]));
    end
  endtask

  typedef struct {
    int space;
    int word;
    logic [63:0] value;
  } window_word_t;

  typedef window_word_t window_list_t [$];

  // The map, the equalizer and the starting corrections of every user that the map names, or the starting
  // corrections alone. They are sorted by low half so that each low half is sent once, because the APB writes
  // take most of the run.
  function automatic window_list_t slice_words(input int set, input bit whole);
    window_list_t words;
    if (whole) begin
      for (int word = 0; word < MAP_WORDS_USED; word++) begin
        words.push_back('{0, word, {32'($urandom), set_map[set][word]}});
      end
      for (int block = 0; block < RESOURCE_BLOCKS; block++) begin
        words.push_back('{1, EQUALIZER_BASE + block, set_corr[set][EQUALIZER_BASE + block]});
      end
    end
    for (int user = 0; user < 64; user++) begin
      if (set_present[set][user]) begin
        words.push_back('{1, user, set_corr[set][user]});
        words.push_back('{1, IMAGE_BASE + user, set_corr[set][IMAGE_BASE + user]});
      end
    end
    words.sort() with (item.value[31:0]);
    return words;
  endfunction

  task automatic write_words(input int slice, input window_list_t words, input int first, input int last);
    for (int index = first; index < last; index++) begin
      window_write(slice, words[index].space, words[index].word, words[index].value, 1'b0, "memory load");
    end
  endtask

  // The starting corrections again, over the ones that the solver left.
  task automatic write_user_words(input int slice, input int set);
    window_list_t words;
    words = slice_words(set, 1'b0);
    write_words(slice, words, 0, words.size());
  endtask

  task automatic arm_job(input int slice, input int slot);
    expect_write(slice_register(slice, JOB), 32'(slot & 'hFFFF), 4'hF, 1'b0, $sformatf("job of slice %0d", slice));
  endtask

  task automatic expect_registers(input int slice, input logic [31:0] status, input logic [31:0] status_mask,
                                  input logic [31:0] slot, input logic [31:0] slot_mask,
                                  input logic [31:0] drops, input logic [31:0] errors, input string what);
    logic [31:0] expected [4];
    logic [31:0] mask [4];
    string names [4];
    expected = '{status, slot, drops, errors};
    mask = '{status_mask, slot_mask, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    names = '{"STATUS", "SLOT", "DROPS", "ERRORS"};
    for (int index = 0; index < 4; index++) begin
      expect_read(slice_register(slice, 4 * index), expected[index], mask[index], 1'b0,
                  $sformatf("%s, %s %0d", what, names[index], slice));
    end
  endtask

  // Polls STATUS until the masked bits match.
  task automatic wait_status(input int slice, input logic [31:0] value, input logic [31:0] mask, input int limit_us,
                             input string what);
    logic [31:0] status;
    bit slave_error;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(slice_register(slice, STATUS), status, slave_error);
      if (!slave_error && (status & mask) == (value & mask)) begin
        break;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        error($sformatf("%s: STATUS %0d stayed %h, waiting for %h under mask %h", what, slice, status, value, mask));
        break;
      end
    end
  endtask

  // BIN STREAMS
  // Ring buffers rather than queues, since the simulator mishandles pop_front on an array of queues
  localparam int STREAM_DEPTH = 16384;
  localparam int RECORD_DEPTH = 16;
  logic [81:0] stream_buffer [SLICES][STREAM_DEPTH];
  int stream_head [SLICES];
  int stream_tail [SLICES];
  int stream_pause [SLICES];
  logic stream_valid [SLICES];
  logic [63:0] stream_data [SLICES];
  logic [15:0] stream_tag [SLICES];
  int stream_gap_percent [SLICES];
  longint stream_accepted [SLICES];
  longint stream_stalls [SLICES];
  longint slot_end_edge [SLICES][RECORD_DEPTH];
  int slot_ends [SLICES];

  for (genvar n = 0; n < SLICES; n++) begin : stream_pins
    assign bin_valid[n] = stream_valid[n];
    assign bin_data[64*n +: 64] = stream_data[n];
    assign bin_tag[16*n +: 16] = stream_tag[n];
  end

  // Beats are offered back to back, with random gaps where asked; an offered beat holds until taken. A pause
  // entry keeps valid low for the cycles in its data.
  for (genvar n = 0; n < SLICES; n++) begin : stream_drivers
    initial begin
      bit taken;
      bit offer;
      logic [81:0] entry;
      stream_valid[n] = 1'b0;
      stream_data[n] = '0;
      stream_tag[n] = '0;
      forever begin
        @(clk_sample);
        taken = stream_valid[n] && bin_ready[n];
        if (stream_valid[n] && !bin_ready[n]) begin
          stream_stalls[n] = stream_stalls[n] + 1;
        end
        if (taken) begin
          entry = stream_buffer[n][stream_head[n] % STREAM_DEPTH];
          stream_head[n] = stream_head[n] + 1;
          stream_accepted[n] = stream_accepted[n] + 1;
          if (entry[FLAG_SLOT_END] && slot_ends[n] < RECORD_DEPTH) begin
            slot_end_edge[n][slot_ends[n]] = clk_edges + 1;
            slot_ends[n] = slot_ends[n] + 1;
          end
        end

        @(negedge clk);
        offer = 1'b0;
        if (stream_tail[n] != stream_head[n]) begin
          entry = stream_buffer[n][stream_head[n] % STREAM_DEPTH];
          if (entry[FLAG_PAUSE]) begin
            stream_pause[n] = stream_pause[n] + 1;
            if (stream_pause[n] >= int'(entry[31:0])) begin
              stream_pause[n] = 0;
              stream_head[n] = stream_head[n] + 1;
            end
          end else begin
            offer = (stream_valid[n] && !taken) || $urandom_range(99) >= stream_gap_percent[n];
          end
        end
        if (offer) begin
          stream_valid[n] = 1'b1;
          stream_data[n] = entry[63:0];
          stream_tag[n] = entry[79:64];
        end else begin
          stream_valid[n] = 1'b0;
          stream_data[n] = {$urandom, $urandom};
          stream_tag[n] = 16'($urandom);
        end
      end
    end
  end

  task automatic stream_push(input int slice, input logic [81:0] entry);
    if (stream_tail[slice] - stream_head[slice] >= STREAM_DEPTH) begin
      error($sformatf("stream buffer of slice %0d overflows", slice));
    end else begin
      stream_buffer[slice][stream_tail[slice] % STREAM_DEPTH] = entry;
      stream_tail[slice]++;
    end
  endtask

  // One slot of a dataset, with its data inverted where asked.
  task automatic queue_slot(input int slice, input int set, input bit invert, input bit spare_bits);
    logic [81:0] entry;
    for (int index = 0; index < SLOT_BEATS; index++) begin
      entry = {2'b00, set_beat[set][index]};
      if (invert) begin
        entry[63:0] = ~entry[63:0];
      end

      // Tag bits 15:13 carry no meaning, so they are filled in some slots
      if (spare_bits) begin
        entry[79:77] = 3'(index * 5 + 3);
      end
      if (index == SLOT_BEATS - 1) begin
        entry[FLAG_SLOT_END] = 1'b1;
      end
      stream_push(slice, entry);
    end
  endtask

  task automatic queue_good_slot(input int slice, input int set, input bit spare_bits);
    queue_slot(slice, set, 1'b0, spare_bits);
  endtask

  // The first beats of a slot, with one of them left out where asked.
  task automatic queue_partial_slot(input int slice, input int set, input int count, input int missing);
    for (int index = 0; index < count; index++) begin
      if (index != missing) begin
        stream_push(slice, {2'b00, set_beat[set][index]});
      end
    end
  endtask

  task automatic queue_pause(input int slice, input int cycles);
    logic [81:0] entry;
    entry = '0;
    entry[FLAG_PAUSE] = 1'b1;
    entry[31:0] = 32'(cycles);
    stream_push(slice, entry);
  endtask

  task automatic wait_stream_idle(input int slice, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (stream_tail[slice] != stream_head[slice]) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("slice %0d still had %0d beats to send after %0d cycles", slice,
                        stream_tail[slice] - stream_head[slice], limit_cycles));
        break;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // REPORT STREAM
  logic [63:0] expect_header [SLICES][RECORD_DEPTH];
  int expect_set [SLICES][RECORD_DEPTH];
  int expect_head [SLICES];
  int expect_tail [SLICES];
  int packets_done [SLICES];
  logic [63:0] twin_beats [SLICES][128];
  int twin_count [SLICES];
  longint stall_cycles [SLICES];
  int packet_order [$];
  longint header_edge [SLICES][RECORD_DEPTH];
  int headers [SLICES];
  int packets_cut = 0;
  bit packet_open = 1'b0;
  int packet_slice = 0;
  int packet_set = 0;
  int packet_beat = 0;
  int packet_length = 0;
  logic [63:0] packet_header = '0;
  bit header_offered = 1'b0;
  bit offer_waiting = 1'b0;
  logic [63:0] offer_data = '0;
  logic offer_last = 1'b0;
  logic offer_user = 1'b0;
  int ready_percent = 100;
  bit ready_hold = 1'b0;

  task automatic expect_packet(input int slice, input logic [63:0] head, input int set);
    expect_header[slice][expect_tail[slice] % RECORD_DEPTH] = head;
    expect_set[slice][expect_tail[slice] % RECORD_DEPTH] = set;
    expect_tail[slice]++;
  endtask

  always @(negedge clk) begin
    res_tready = !ready_hold && ($urandom_range(99) < ready_percent);
  end

  task automatic take_beat(input logic [63:0] data, input logic last, input logic user);
    logic [63:0] expected;
    int slice;
    if (user != !packet_open) begin
      error($sformatf("res_tuser %0d on beat %0d of a slice %0d report", user, packet_open ? packet_beat : 0,
                      packet_open ? packet_slice : int'(data[55:53])));
    end
    if (!packet_open) begin
      slice = int'(data[55:53]);
      packet_open = 1'b1;
      packet_beat = 0;
      packet_slice = slice;
      packet_set = -1;
      packet_header = data;
      packet_length = 1 + 2 * int'(data[31:24]);
      if (data[63:56] != 8'hA5 || slice >= SLICES) begin
        error($sformatf("report beat %h where a header was due", data));
      end else if (expect_tail[slice] == expect_head[slice]) begin
        error($sformatf("unexpected report packet: %s", header_text(data)));
      end else begin
        packet_header = expect_header[slice][expect_head[slice] % RECORD_DEPTH];
        packet_set = expect_set[slice][expect_head[slice] % RECORD_DEPTH];
        expect_head[slice]++;
        packet_length = 1 + 2 * int'(packet_header[31:24]);
      end
    end

    if (packet_beat >= packet_length) begin
      error($sformatf("slice %0d report runs past its %0d beats", packet_slice, packet_length));
    end else if (packet_beat == 0) begin
      if (data != packet_header) begin
        error($sformatf("slice %0d header %h (%s), expected %h (%s)", packet_slice, data, header_text(data),
                        packet_header, header_text(packet_header)));
      end
    end else if (packet_set >= 0) begin
      expected = set_top_users[packet_set][packet_beat - 1];
      if (data != expected) begin
        error($sformatf("slice %0d (%s) slot %0d beat %0d is %h, expected %h", packet_slice, set_name[packet_set],
                        packet_header[47:32], packet_beat, data, expected));
      end
    end else if (packet_set == TWIN && packet_beat <= 128) begin
      twin_beats[packet_slice][packet_beat - 1] = data;
      twin_count[packet_slice]++;
    end

    if (last != (packet_beat == packet_length - 1)) begin
      error($sformatf("slice %0d report beat %0d of %0d has res_tlast %0d", packet_slice, packet_beat, packet_length,
                      last));
    end
    packet_beat++;
    if (last) begin
      packet_open = 1'b0;
      if (packet_slice < SLICES) begin
        packets_done[packet_slice]++;
      end
      packet_order.push_back(packet_slice);
    end
  endtask

  // HOST VIEW
  // The host reads the stream as the interface note tells it to, without seeing rst_n: a beat with res_tuser
  // high opens a report, and a report still open then was cut short and is discarded. cut_unseen is set when
  // the bench sees a reset cut a report, and the next header must show that cut to the host.
  bit host_open = 1'b0;
  int host_beats = 0;
  int host_length = 0;
  int host_cuts = 0;
  bit cut_unseen = 1'b0;
  logic [63:0] host_read [$];
  logic [63:0] host_cut_read [$];
  logic [63:0] host_whole_read [$];

  task automatic host_take(input logic [63:0] data, input logic last, input logic user);
    if (user) begin
      if (host_open && !cut_unseen) begin
        error($sformatf("the host found a cut report at header %h where no core reset fell", data));
      end else if (!host_open && cut_unseen) begin
        error($sformatf("the host missed the report that a core reset cut, at header %h", data));
      end
      if (host_open) begin
        host_cuts++;
        host_cut_read = host_read;
      end
      cut_unseen = 1'b0;
      host_open = 1'b1;
      host_beats = 0;
      host_length = 1 + 2 * int'(data[31:24]);
      host_read.delete();
    end else if (!host_open) begin
      error($sformatf("user beat %h with no report open to the host", data));
      return;
    end

    host_read.push_back(data);
    host_beats++;
    if (last) begin
      if (host_beats != host_length) begin
        error($sformatf("the host read %0d beats up to res_tlast in a report of %0d", host_beats, host_length));
      end
      host_open = 1'b0;
      host_whole_read = host_read;
    end else if (host_beats >= host_length) begin
      error($sformatf("the host read %0d beats without res_tlast in a report of %0d", host_beats, host_length));
    end
  endtask

  // The host must have discarded the cut report after cut_at beats and read the next one whole, and the two
  // must add up to the cut report's count, so that only res_tuser tells them apart.
  task automatic check_merge(input int cut_set, input int next_set, input logic [63:0] cut_header,
                             input logic [63:0] next_header, input int cut_at);
    if (host_cuts != 1 || host_cut_read.size() != cut_at || host_cut_read[0] != cut_header) begin
      error($sformatf("the host discarded %0d reports, the last of %0d beats, expected one of %0d beats (%s)",
                      host_cuts, host_cut_read.size(), cut_at, header_text(cut_header)));
    end
    if (host_whole_read.size() != 1 + 2 * set_users[next_set] || host_whole_read[0] != next_header) begin
      error($sformatf("the host read a report of %0d beats after the cut, expected %0d (%s)", host_whole_read.size(),
                      1 + 2 * set_users[next_set], header_text(next_header)));
    end else begin
      for (int beat = 1; beat < host_whole_read.size(); beat++) begin
        if (host_whole_read[beat] != set_top_users[next_set][beat - 1]) begin
          error($sformatf("the host read beat %0d of the report after the cut as %h, expected %h", beat,
                          host_whole_read[beat], set_top_users[next_set][beat - 1]));
        end
      end
    end
    if (host_cut_read.size() + host_whole_read.size() != 1 + 2 * set_users[cut_set]) begin
      error($sformatf("the cut report and the next came to %0d beats, not the %0d of the cut one's header",
                      host_cut_read.size() + host_whole_read.size(), 1 + 2 * set_users[cut_set]));
    end
  endtask

  always @(clk_sample) begin
    if (!rst_n) begin
      if (packet_open) begin
        packets_cut++;
        cut_unseen = 1'b1;
        packet_open = 1'b0;
      end
      offer_waiting = 1'b0;
      header_offered = 1'b0;
    end else begin
      if (offer_waiting && !res_tvalid) begin
        error("res_tvalid fell before its beat was taken");
      end else if (offer_waiting && (res_tdata != offer_data || res_tlast != offer_last)) begin
        error($sformatf("res_tdata changed from %h to %h while it waited", offer_data, res_tdata));
      end else if (offer_waiting && res_tuser != offer_user) begin
        error($sformatf("res_tuser changed from %0d to %0d while its beat %h waited", offer_user, res_tuser,
                        res_tdata));
      end

      // Edge at which each header was first offered
      if (res_tvalid && !packet_open && !header_offered) begin
        header_offered = 1'b1;
        if (int'(res_tdata[55:53]) < SLICES && headers[res_tdata[55:53]] < RECORD_DEPTH) begin
          header_edge[res_tdata[55:53]][headers[res_tdata[55:53]]] = clk_edges;
          headers[res_tdata[55:53]]++;
        end
      end

      if (res_tvalid && res_tready) begin
        host_take(res_tdata, res_tlast, res_tuser);
        take_beat(res_tdata, res_tlast, res_tuser);
        header_offered = 1'b0;
      end
      offer_waiting = res_tvalid && !res_tready;
      offer_data = res_tdata;
      offer_last = res_tlast;
      offer_user = res_tuser;
    end
  end

  task automatic wait_packets(input int slice, input int count, input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (packets_done[slice] < count) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("%s: slice %0d sent %0d reports, expected %0d within %0d cycles", what, slice,
                        packets_done[slice], count, limit_cycles));
        break;
      end
    end
  endtask

  task automatic expect_reports_done(input string what);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (expect_tail[slice] != expect_head[slice]) begin
        error($sformatf("%s: slice %0d never sent the report %s", what, slice,
                        header_text(expect_header[slice][expect_head[slice] % RECORD_DEPTH])));
      end
    end
    if (packet_open) begin
      error($sformatf("%s: a report of slice %0d is still open", what, packet_slice));
    end
    if (host_cuts + int'(cut_unseen) != packets_cut) begin
      error($sformatf("%s: the host found %0d cut reports, where core resets cut %0d", what, host_cuts, packets_cut));
    end
  endtask

  // RESET WINDOWS
  // No port may take a transfer from the first edge of its reset until two edges after release.
  // Each count says what the last rising edge saw: 0 the reset pin low, N the Nth edge after release.
  int core_edges_out = 100;
  int apb_edges_out = 100;

  always @(clk_sample) begin
    if (core_edges_out <= 2 && clk_edges > 2) begin
      if (bin_ready != 6'b0) begin
        error($sformatf("bin_ready is %b while the core is in reset", bin_ready));
      end
      if (res_tvalid) begin
        error("res_tvalid is high while the core is in reset");
      end
    end
    core_edges_out = !rst_n ? 0 : (core_edges_out < 100 ? core_edges_out + 1 : 100);
  end

  always @(pclk_sample) begin
    if (apb_edges_out <= 2 && $realtime > 20.0 && apb_pready) begin
      error("apb_pready is high while the APB block is in reset");
    end
    apb_edges_out = !presetn ? 0 : (apb_edges_out < 100 ? apb_edges_out + 1 : 100);
  end

  // Both resets from power-up, each released on its own clock.
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  task automatic check_after_reset();
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_registers(slice, 32'h0, 32'h0000_001F, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0, 32'h0, "after reset");
      expect_read(slice_register(slice, JOB), 32'h0, 32'h0001_0000, 1'b0, $sformatf("after reset, JOB %0d", slice));
    end
    if (bin_ready != 6'b111111) begin
      error($sformatf("bin_ready is %b after reset, with every bin store free", bin_ready));
    end
  endtask

  // SKID BUFFER
  // A stream takes at most two beats after its slice stops taking them, and fills its skid buffer when beats
  // wait. A STATUS read that finds the slice analyzing bounds the beats taken before the read began. The slot
  // before the analysis is the stream's first, so the count starts at SLOT_BEATS.
  bit skid_watched = 1'b0;

  task automatic watch_skid(input int slice);
    longint taken;
    longint most;
    logic [31:0] status;
    bit slave_error;
    most = 0;
    forever begin
      taken = stream_accepted[slice] - SLOT_BEATS;
      apb_read(slice_register(slice, STATUS), status, slave_error);
      if (slave_error || !status[2]) begin
        break;
      end
      if (taken > 2) begin
        error($sformatf("stream %0d took %0d beats while its slice analyzes, more than its skid buffer holds", slice,
                        taken));
        break;
      end
      most = taken > most ? taken : most;
      repeat (1000) @(negedge clk);
    end
    if (most != 2) begin
      error($sformatf("stream %0d took %0d beats while its slice analyzed with beats waiting, expected two", slice,
                      most));
    end
    skid_watched = 1'b1;
  endtask

  // SCENARIOS
  // Host traffic through a core reset. ID always answers; CORE and the core registers follow the reset.
  realtime core_reset_at = 1.0e12;
  realtime core_release_at = 1.0e12;
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b0;
  int traffic_refused = 0;

  task automatic apb_traffic();
    logic [31:0] value;
    bit slave_error;
    realtime start;
    bit in_reset;
    bit out_of_reset;
    while (traffic_on) begin
      apb_read(16'h0000, value, slave_error);
      if (slave_error || value != ID_VALUE) begin
        error($sformatf("ID read gave %h, PSLVERR %0d, during core reset traffic", value, slave_error));
      end

      start = $realtime;
      apb_read(16'h0004, value, slave_error);
      in_reset = start > core_reset_at + 60.0 && $realtime < core_release_at;
      out_of_reset = $realtime < core_reset_at || start > core_release_at + 200.0;
      if (slave_error || (in_reset && value != 32'h0) || (out_of_reset && value != 32'h1)) begin
        error($sformatf("CORE read gave %h, PSLVERR %0d (core in reset %0d)", value, slave_error, in_reset));
      end

      start = $realtime;
      apb_read(slice_register(0, SLOT), value, slave_error);
      in_reset = start > core_reset_at + 60.0 && $realtime < core_release_at;
      out_of_reset = $realtime < core_reset_at || start > core_release_at + 200.0;
      if (in_reset && (!slave_error || value != 32'h0)) begin
        error($sformatf("SLOT read during core reset gave %h, PSLVERR %0d", value, slave_error));
      end
      if (out_of_reset && slave_error) begin
        error("SLOT read outside core reset gave PSLVERR");
      end
      if (in_reset) begin
        traffic_refused++;
      end

      start = $realtime;
      apb_write(window(4, 1, 201, 1), 32'h5555_AAAA, 4'hF, slave_error);
      in_reset = start > core_reset_at + 60.0 && $realtime < core_release_at;
      if (in_reset && !slave_error) begin
        error("window write during core reset completed without PSLVERR");
      end
    end
    traffic_done = 1'b1;
  endtask

  // The APB block's own rules: ID and CORE, refused accesses, strobes and the window halves.
  task automatic check_registers();
    expect_read(16'h0000, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID");
    expect_read(16'h0003, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID with address bits 1:0 set");
    expect_read(16'h0004, 32'h1, 32'hFFFF_FFFF, 1'b0, "CORE");
    expect_write(16'h0000, 32'h0, 4'hF, 1'b1, "write to ID");
    expect_write(16'h0004, 32'h0, 4'hF, 1'b1, "write to CORE");
    expect_write(slice_register(3, STATUS), 32'hFFFF_FFFF, 4'hF, 1'b1, "write to STATUS");
    expect_write(slice_register(3, SLOT), 32'hFFFF_FFFF, 4'hF, 1'b1, "write to SLOT");
    expect_write(slice_register(3, DROPS), 32'hFFFF_FFFF, 4'hF, 1'b1, "write to DROPS");
    expect_write(slice_register(3, ERRORS), 32'hFFFF_FFFF, 4'hF, 1'b1, "write to ERRORS");
    expect_read(16'h0000, ID_VALUE, 32'hFFFF_FFFF, 1'b0, "ID after a refused write");
    expect_read(slice_register(3, SLOT), 32'h0000_FFFF, 32'hFFFF_FFFF, 1'b0, "SLOT after a refused write");
    expect_read(slice_register(3, DROPS), 32'h0, 32'hFFFF_FFFF, 1'b0, "DROPS after a refused write");
    expect_read(16'h0008, 32'h0, 32'hFFFF_FFFF, 1'b1, "unmapped 0x0008");
    expect_read(16'h00FC, 32'h0, 32'hFFFF_FFFF, 1'b1, "unmapped 0x00FC");
    expect_read(16'h0114, 32'h0, 32'hFFFF_FFFF, 1'b1, "unmapped 0x0114");
    expect_read(16'h01C0, 32'h0, 32'hFFFF_FFFF, 1'b1, "STATUS of slice 6");
    expect_read(16'h01F0, 32'h0, 32'hFFFF_FFFF, 1'b1, "JOB of slice 7");
    expect_read(16'h0400, 32'h0, 32'hFFFF_FFFF, 1'b1, "unmapped 0x0400");
    expect_read(16'h7FFC, 32'h0, 32'hFFFF_FFFF, 1'b1, "unmapped 0x7FFC");
    expect_read(16'hE000, 32'h0, 32'hFFFF_FFFF, 1'b1, "window of slice 6");
    expect_write(16'hF804, 32'h0, 4'hF, 1'b1, "window of slice 7");
    expect_write(16'h01F0, 32'h0000_0001, 4'hF, 1'b1, "JOB of slice 7");
    expect_write(16'h0010, 32'h0, 4'hF, 1'b1, "unmapped write 0x0010");

    // Byte strobes other than all ones change nothing
    expect_write(slice_register(1, JOB), 32'h0000_0003, 4'b0111, 1'b1, "JOB write with pstrb 0111");
    expect_read(slice_register(1, JOB), 32'h0, 32'h0001_0000, 1'b0, "JOB after a refused write");
    window_write(0, 1, 180, 64'h0123_4567_89AB_CDEF, 1'b0, "window test word");
    expect_write(window(0, 1, 180, 0), 32'h5555_5555, 4'b1110, 1'b1, "half 0 with pstrb 1110");
    expect_write(window(0, 1, 180, 1), 32'hAAAA_AAAA, 4'b0001, 1'b1, "half 1 with pstrb 0001");
    expect_word(0, 1, 180, 64'h0123_4567_89AB_CDEF, "word after refused strobes");

    // Window halves and the holding registers
    expect_read(window(0, 1, 180, 1), 32'h0123_4567, 32'hFFFF_FFFF, 1'b0, "high half again");
    expect_read(window(5, 0, 3, 1), 32'h0123_4567, 32'hFFFF_FFFF, 1'b0, "high half from another window address");
    expect_write(window(1, 1, 181, 0), 32'h3333_4444, 4'hF, 1'b0, "half 0");
    expect_write(window(1, 1, 181, 1), 32'h1111_2222, 4'hF, 1'b0, "half 1");
    expect_write(window(1, 1, 182, 1), 32'h5555_6666, 4'hF, 1'b0, "half 1 alone");
    expect_word(1, 1, 181, 64'h1111_2222_3333_4444, "two halves");
    expect_word(1, 1, 182, 64'h5555_6666_3333_4444, "half 1 from the kept holding register");
    window_write(1, 0, 240, 64'hFFFF_FFFF_FFFF_FFFF, 1'b0, "map test word");
    expect_word(1, 0, 240, 64'h0000_0000_FFFF_FFFF, "map keeps bits 31:0");
  endtask

  // Six slices with a dataset each, loaded one after another. Each slice's second slot is offered while it
  // analyzes the first, and on slices 1 and 4 a third slot behind it is dropped. The second slots of five slices
  // are analyzed beside the first of slice 2, with the reports held until every slice has results; then a core
  // reset cuts the last report, twenty users long, where slice 0's next report of ten users exactly fills its
  // count, and the jobs, the APB resets and the kept memories are checked around it. Last, slices 1 and 2 take
  // datasets whose reports resolve single bits of the skid buffer and the bin store, and slices 4 and 2 analyze
  // one slot in lockstep.
  task automatic run_workload();
    string names [SLICES];
    int order [SLICES];
    bit drops [SLICES];
    int slice;
    window_list_t words;
    longint worst;
    longint cycles;
    longint accepted;
    realtime power_from;
    realtime power_to;
    logic [31:0] value;
    logic [31:0] unused;
    bit slave_error;
    bit abandoned;
    logic [63:0] beat_a;
    logic [63:0] beat_b;
    int cut_at;

    names = '{"workload", "twenty_users", "image_timing_frequency", "channel_image", "scale_extremes",
              "one_symbol_user"};
    order = '{3, 4, 5, 0, 1, 2};
    drops = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    for (int index = 0; index < SLICES; index++) begin
      load_dataset(index, names[index]);
    end
    load_dataset(SKID_SET, "dmrs_image");
    load_dataset(STORE_SET, "scale_extremes");
    cut_at = 2 * (set_users[1] - set_users[0]);
    reset_both();
    check_after_reset();
    check_registers();
    ready_percent = 85;
    stream_gap_percent[1] = 10;
    stream_gap_percent[4] = 10;

    // FIRST SLOT
    // Each slot streams in while the last words of its slice are written, and must end after them. The pause lets
    // the analysis start before the second slot arrives, so that its first beats meet it.
    for (int index = 0; index < SLICES; index++) begin
      slice = order[index];
      words = slice_words(slice, 1'b1);
      write_words(slice, words, 0, words.size() - LATE_WORDS);
      arm_job(slice, 0);
      expect_packet(slice, header(slice, 0, 0, 0, set_users[slice], 0), slice);
      queue_good_slot(slice, slice, 1'b0);
      queue_pause(slice, 3000);
      queue_good_slot(slice, slice, 1'b1);
      if (drops[slice]) begin
        queue_slot(slice, slice, 1'b1, 1'b0);
      end
      write_words(slice, words, words.size() - LATE_WORDS, words.size());
      if (slot_ends[slice] != 0) begin
        error($sformatf("the first slot of slice %0d ended before its memories were loaded", slice));
      end
    end
    wait_status(2, 32'h0000_0004, 32'h0000_0004, 40, "first analysis of slice 2");
    fork
      watch_skid(2);
    join_none

    // SECOND SLOT
    // Prepared while slice 2 analyzes its first slot, and analyzed beside it, so that all six slices work at once.
    // The reports are held from the moment the five first reports are out. Slice 2 finishes first and takes the
    // output stage, and slice 3, which starts next, is served after it.
    for (int index = 0; index < SLICES - 1; index++) begin
      slice = order[index];
      wait_packets(slice, 1, 100000, "first slot");
      write_user_words(slice, slice);
      expect_packet(slice, header(slice, 0, 0, 1, set_users[slice], int'(drops[slice])), slice);
    end
    ready_hold = 1'b1;
    power_from = $realtime;
    arm_job(3, 1);
    wait_status(3, 32'h0000_0004, 32'h0000_0004, 20, "analysis of the second slot");
    repeat (300) @(negedge clk);
    for (int index = SLICES - 2; index > 0; index--) begin
      arm_job(order[index], 1);
    end
    window_write(3, 1, EQUALIZER_BASE + 2, 64'h0, 1'b1, "equalizer write during analysis");
    expect_read(window(3, 0, 4, 0), 32'h0, 32'hFFFF_FFFF, 1'b1, "map read during analysis");

    // Slice 2 captures its second slot behind its first report and holds it
    for (int index = 0; index < SLICES; index++) begin
      slice = order[index];
      if (slice == 2) begin
        wait_status(2, 32'h0000_000A, 32'h0000_001F, 100, "results of the first slot");
        expect_registers(2, 32'h0000_000A, 32'h0000_001F, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0, 32'h0,
                         "report held back");
      end else begin
        wait_status(slice, 32'h0000_0008, 32'h0000_001F, 100, "results of the second slot");
        expect_registers(slice, 32'h0000_0008, 32'h0000_001F, {16'd1, drops[slice] ? 16'd2 : 16'd1}, 32'hFFFF_FFFF,
                         32'(drops[slice]), 32'h0, "reports held back");
      end
      expect_write(window(slice, 1, EQUALIZER_BASE + 3, 1), 32'h0, 4'hF, 1'b1, "window write with results pending");
    end
    expect_read(window(2, 1, EQUALIZER_BASE, 0), 32'h0, 32'hFFFF_FFFF, 1'b1, "window read with results pending");
    wait (skid_watched);

    // Round robin from slice 2 serves slices 3, 4, 5, 0 and 1, and results stop pending once their report is
    // out. The STATUS reads run beside the stream, so that they do not delay the cut below. A core reset cuts
    // the report of slice 1 (twenty users) after its header and 19 user beats, while slice 4 is part way into a
    // slot and the host keeps polling. res_tready is dropped at once, since its own process may already have run
    // on this edge.
    ready_percent = 30;
    ready_hold = 1'b0;
    fork
      begin
        wait (packets_done[2] == 1);
        expect_read(slice_register(2, STATUS), 32'h0000_0002, 32'h0000_001F, 1'b0, "slice 2 after its report");
        wait (packets_done[3] == 2);
        expect_read(slice_register(3, STATUS), 32'h0000_0000, 32'h0000_001F, 1'b0, "slice 3 after its report");
      end
    join_none
    wait_packets(2, 1, 20000, "first slot");
    for (int index = 0; index < SLICES - 2; index++) begin
      wait_packets(order[index], 2, 20000, "second slot");
    end
    power_to = $realtime;
    if (packet_order.size() < 2 * SLICES - 2 || packet_order[SLICES - 1] != 2) begin
      error($sformatf("held reports came in the order %p, expected slices 2, 3, 4, 5, 0, 1", packet_order));
    end else begin
      for (int index = 0; index < SLICES - 2; index++) begin
        if (packet_order[SLICES + index] != order[index]) begin
          error($sformatf("held reports came in the order %p, expected slices 2, 3, 4, 5, 0, 1", packet_order));
          break;
        end
      end
    end
    queue_partial_slot(4, 4, 1000, -1);
    while (!(packet_open && packet_slice == 1 && packet_beat >= cut_at)) begin
      @(negedge clk);
    end
    ready_hold = 1'b1;
    res_tready = 1'b0;
    traffic_on = 1'b1;
    fork
      apb_traffic();
    join_none
    while (stream_accepted[4] < 3 * SLOT_BEATS + 500) begin
      @(negedge clk);
    end

    // CORE RESET
    // The first beat of slice 2's next slot waits at the port for the release.
    if (!res_tvalid || packet_beat != cut_at) begin
      error($sformatf("slice 1 report has %0d beats taken and res_tvalid %0d before the reset, expected %0d and 1",
                      packet_beat, res_tvalid, cut_at));
    end
    #(0.1);
    rst_n = 1'b0;
    core_reset_at = $realtime;
    repeat (400) @(negedge clk);
    queue_good_slot(2, 2, 1'b0);
    repeat (400) @(negedge clk);
    rst_n = 1'b1;
    core_release_at = $realtime;
    ready_hold = 1'b0;
    ready_percent = 100;
    if (packets_cut != 1 || packets_done[1] != 1) begin
      error($sformatf("the core reset cut %0d reports and slice 1 ended %0d, expected one cut and one whole",
                      packets_cut, packets_done[1]));
    end
    repeat (400) @(negedge clk);
    traffic_on = 1'b0;
    while (!traffic_done) begin
      @(negedge clk);
    end
    if (traffic_refused == 0) begin
      error("no core register read fell inside the core reset");
    end

    // REPORT AFTER THE CUT
    // Slice 0 analyzes a slot of ten users, whose report is the first after the reset and has exactly the 21
    // beats that slice 1's cut report still owed. A host that counted beats would read the two as one report.
    write_user_words(0, 0);
    arm_job(0, 0);
    expect_packet(0, header(0, 0, 0, 0, set_users[0], 0), 0);
    queue_good_slot(0, 0, 1'b0);

    // Slice 4 finds its next slot start after the cut slot's remaining beats. Meanwhile the memories are read
    // back, as the core reset keeps them: the final corrections as reported, and the words that refused accesses
    // left alone.
    queue_good_slot(4, 4, 1'b0);
    for (int user = 0; user < set_users[5]; user++) begin
      beat_a = set_top_users[5][2 * user];
      beat_b = set_top_users[5][2 * user + 1];
      expect_word(5, 1, int'(beat_a[63:58]), rotation_word(beat_a, beat_b), "final rotation word");
      expect_word(5, 1, IMAGE_BASE + int'(beat_a[63:58]), image_word(beat_a, beat_b), "final image word");
    end
    expect_word(3, 1, EQUALIZER_BASE + 2, set_corr[3][EQUALIZER_BASE + 2], "equalizer word after a refused write");
    expect_word(3, 0, 4, {32'h0, set_map[3][4]}, "map word");
    for (int index = 1; index < SLICES; index++) begin
      expect_word(index, 1, EQUALIZER_BASE + 3, set_corr[index][EQUALIZER_BASE + 3],
                  "equalizer word after a refused write");
    end
    wait_stream_idle(2, 20000);
    expect_registers(2, 32'h0000_0002, 32'hFFFF_001F, 32'h0000_0000, 32'h0000_FFFF, 32'h0, 32'h0,
                     "slice 2 after core reset");

    // Slice 1 has nothing more to report, so it takes dmrs_image while slice 0 analyzes. Its first slot is
    // followed by a second, whose first two beats wait through the first analysis, beat 0 in the output register
    // and beat 1 in the skid entry, and are then analyzed. Their bins belong to a QPSK user of only 168 bins,
    // where a low bit still moves the rms EVM. The workload's datasets round such a bit away.
    start_late_slot(1, SKID_SET, 0, 1'b0, 1'b1);

    // The report after the cut, as the host read it
    wait_packets(0, 3, 40000, "report after the cut");
    check_merge(1, 0, header(1, 0, 0, 1, set_users[1], int'(drops[1])), header(0, 0, 0, 0, set_users[0], 0), cut_at);
    expect_word(0, 1, EQUALIZER_BASE + 3, set_corr[0][EQUALIZER_BASE + 3], "equalizer word after a refused write");

    // JOBS
    // Slice 2 holds slot 0: a job for slot 65535 is missed, one for slot 9 releases it, then a slot with a tag
    // error follows.
    expect_packet(2, header(2, 0, 1, 65535, 0, 0), 2);
    arm_job(2, 65535);
    wait_packets(2, 2, 20000, "missed job");
    arm_job(2, 9);
    wait_status(2, 32'h0000_0010, 32'h0000_001F, 20, "release of slot 0");
    queue_partial_slot(2, 2, 800, 700);

    // APB RESETS
    // The first cuts a JOB write in flight; the holding registers it clears were loaded before.
    window_write(5, 1, 185, 64'hDEAD_BEEF_0123_4567, 1'b0, "test word");
    expect_read(window(5, 1, 185, 0), 32'h0123_4567, 32'hFFFF_FFFF, 1'b0, "test word low half");
    expect_write(window(5, 1, 186, 0), 32'h89AB_CDEF, 4'hF, 1'b0, "write holding register");
    fork
      begin
        apb_call(1'b1, slice_register(5, JOB), 32'h0000_0007, 4'hF, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, "cut JOB write",
                 unused, slave_error, abandoned);
        if (!abandoned) begin
          error("the JOB write completed although presetn fell during it");
        end
      end
      begin
        while (!(apb_psel && apb_penable && apb_paddr == slice_register(5, JOB))) begin
          @(pclk_sample);
        end
        @(negedge pclk);
        #(0.3);
        presetn = 1'b0;
      end
    join
    repeat (6) @(negedge pclk);
    release_with_read(16'h0000, ID_VALUE, "ID read on the first edge after presetn");
    expect_read(window(5, 1, 185, 1), 32'h0, 32'hFFFF_FFFF, 1'b0, "read holding register after presetn");
    apb_read(slice_register(5, JOB), value, slave_error);
    if (slave_error || !(value[16] == 1'b0 || value[16:0] == 17'h1_0007)) begin
      error($sformatf("JOB 5 reads %h after a cut write of slot 7", value));
    end
    expect_write(window(5, 1, 186, 1), 32'h1357_2468, 4'hF, 1'b0, "half 1 after presetn");
    expect_word(5, 1, 186, 64'h1357_2468_0000_0000, "word written from a cleared holding register");
    wait_stream_idle(2, 20000);
    expect_registers(2, 32'h0000_0010, 32'h0000_001F, 32'h0009_0001, 32'hFFFF_FFFF, 32'h0001_0000, 32'h0001_0001,
                     "jobs and a tag error");
    wait_stream_idle(4, 20000);
    expect_registers(4, 32'h0000_0002, 32'hFFFF_001F, 32'h0000_0000, 32'h0000_FFFF, 32'h0, 32'h0,
                     "slice 4 after core reset");

    // The second spans a report and a capture, and cuts a STATUS read in flight. Slice 4's missed-job report
    // waits for res_tready until presetn is low.
    ready_hold = 1'b1;
    expect_packet(4, header(4, 0, 1, 65534, 0, 0), 4);
    arm_job(4, 65534);
    fork
      begin
        apb_call(1'b0, slice_register(4, STATUS), 32'h0, 4'h0, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, "cut STATUS read",
                 unused, slave_error, abandoned);
        if (!abandoned) begin
          error("the STATUS read completed although presetn fell during it");
        end
      end
      begin
        while (!(apb_psel && apb_penable && apb_paddr == slice_register(4, STATUS))) begin
          @(pclk_sample);
        end
        repeat (2) @(negedge pclk);
        #(0.3);
        presetn = 1'b0;
      end
    join
    ready_hold = 1'b0;
    accepted = stream_accepted[0];
    queue_good_slot(0, 0, 1'b1);
    wait_packets(4, 3, 2000, "missed-job report during APB reset");
    while (stream_accepted[0] < accepted + 1000) begin
      @(negedge clk);
    end
    release_with_read(slice_register(4, SLOT), 32'hFFFE_0000, "SLOT read on the first edge after presetn");
    expect_registers(4, 32'h0000_0002, 32'hFFFF_001F, 32'hFFFE_0000, 32'hFFFF_FFFF, 32'h0, 32'h0001_0000,
                     "slice 4 after APB reset");
    expect_registers(0, 32'h0000_0001, 32'h0000_001F, 32'h0000_0001, 32'h0000_FFFF, 32'h0, 32'h0,
                     "slice 0 capturing through the APB reset");

    // STORE BITS
    // Slice 2 analyzes a scale_extremes slot, since its own dataset leaves low bits of its bin store
    // unresolved. That dataset has noise alone on single resource blocks, mapped as 256QAM, whose figures
    // follow every bin. Job 9 is still armed and would release the slot, and the tag error is still unreported.
    start_late_slot(2, STORE_SET, 2, 1'b1, 1'b0);

    // LOCKSTEP SLICES
    // Slices 4 and 2 then hold the same memories, and each analyzes the same slot with one more user mapped on
    // block 50 of symbol 13, so that the two lanes end every pass on different users. No dataset does that, and
    // none gives the results, but two slices must stall their streams for exactly as many cycles and report the
    // same users. Slice 4 first releases the slot that it holds.
    start_twin_slot(4, 1);

    // Slice 1's second slot, behind the skid beats
    wait_packets(1, 2, 40000, "first slot of slice 1 after the core reset");
    write_user_words(1, SKID_SET);
    expect_packet(1, header(1, 0, 0, 1, set_users[SKID_SET], 0), SKID_SET);
    arm_job(1, 1);

    wait_packets(2, 3, 40000, "scale_extremes slot");
    start_twin_slot(2, 3);
    wait_packets(1, 3, 40000, "slot behind the skid beats");
    wait_packets(4, 4, 40000, "slot with the extra user");
    wait_packets(2, 4, 40000, "slot with the extra user");
    check_twins(4, 2);
    expect_reports_done("workload");

    // Header arrival bounds the time to done from above, by the collector's few cycles
    worst = 0;
    for (int index = 0; index < SLICES; index++) begin
      if (headers[index] > 0 && slot_ends[index] > 0) begin
        cycles = header_edge[index][0] - slot_end_edge[index][0];
        $display("slice %0d: %0d cycles from the last beat of the first slot to its report header", index, cycles);
        if (cycles > worst) begin
          worst = cycles;
        end
      end else begin
        error($sformatf("slice %0d was not timed", index));
      end
    end
    $display("FIGURE analysis_cycles %0d", worst);
    $display("FIGURE power_from_ns %0.0f", power_from);
    $display("FIGURE power_to_ns %0.0f", power_to);
  endtask

  // A whole dataset and a job for its first slot, with a second slot behind it where asked. The last words
  // are written while the first slot streams in, as in the workload's first slot.
  task automatic start_late_slot(input int slice, input int set, input int slot, input bit tag_error,
                                 input bit second);
    window_list_t words;
    int ends;
    words = slice_words(set, 1'b1);
    write_words(slice, words, 0, words.size() - LATE_WORDS);
    arm_job(slice, slot);
    expect_packet(slice, header(slice, tag_error, 0, slot, set_users[set], 0), set);
    wait_stream_idle(slice, 100);
    ends = slot_ends[slice];
    if (second) begin
      fork
        automatic int watched = slice;
        automatic longint slot_end = stream_accepted[slice] + SLOT_BEATS;
        watch_stall(watched, slot_end);
      join_none
    end
    queue_good_slot(slice, set, 1'b0);
    if (second) begin
      queue_pause(slice, 3000);
      queue_good_slot(slice, set, 1'b0);
    end
    write_words(slice, words, words.size() - LATE_WORDS, words.size());
    if (slot_ends[slice] != ends) begin
      error($sformatf("the %s slot of slice %0d ended before its memories were loaded", set_name[set], slice));
    end
  endtask

  // The extra user's map entry and zero corrections, the starting corrections, and a job for the next slot,
  // which then streams in with a few beats behind it.
  task automatic start_twin_slot(input int slice, input int slot);
    logic [31:0] word;
    word = set_map[STORE_SET][TWIN_WORD];
    word[29:20] = {1'b0, 3'd1, 6'(TWIN_USER)};
    window_write(slice, 0, TWIN_WORD, {32'($urandom), word}, 1'b0, "map word of the extra user");
    window_write(slice, 1, TWIN_USER, 64'h0, 1'b0, "rotation word of the extra user");
    window_write(slice, 1, IMAGE_BASE + TWIN_USER, 64'h0, 1'b0, "image word of the extra user");
    write_user_words(slice, STORE_SET);
    arm_job(slice, slot);
    wait_status(slice, 32'h0000_0010, 32'h0000_001F, 20, "job armed with no slot held");
    expect_packet(slice, header(slice, 0, 0, slot, set_users[STORE_SET] + 1, 0), TWIN);
    wait_stream_idle(slice, 100);
    fork
      automatic int watched = slice;
      automatic longint slot_end = stream_accepted[slice] + SLOT_BEATS;
      watch_stall(watched, slot_end);
    join_none
    queue_good_slot(slice, STORE_SET, 1'b0);
    queue_pause(slice, 3000);
    queue_partial_slot(slice, STORE_SET, 3, -1);
  endtask

  task automatic check_twins(input int first, input int second);
    if (stall_cycles[first] != stall_cycles[second]) begin
      error($sformatf("the same slot stalled stream %0d for %0d cycles and stream %0d for %0d", first,
                      stall_cycles[first], second, stall_cycles[second]));
    end
    if (twin_count[first] != 2 * (set_users[STORE_SET] + 1) || twin_count[second] != twin_count[first]) begin
      error($sformatf("slices %0d and %0d reported %0d and %0d user beats for the same slot, expected %0d", first,
                      second, twin_count[first], twin_count[second], 2 * (set_users[STORE_SET] + 1)));
    end else begin
      for (int beat = 0; beat < twin_count[first]; beat++) begin
        if (twin_beats[first][beat] != twin_beats[second][beat]) begin
          error($sformatf("user beat %0d of the same slot is %h from slice %0d and %h from slice %0d", beat + 1,
                          twin_beats[first][beat], first, twin_beats[second][beat], second));
        end
      end
    end
  endtask

  // Exactly two beats past the slot are taken once its analysis stops the stream, and both wait in the skid
  // buffer with bin_ready low. The stall runs from the slot's last beat to the next beat taken after those two.
  task automatic watch_stall(input int slice, input longint slot_end);
    longint end_edge;
    while (stream_accepted[slice] < slot_end) begin
      @(negedge clk);
    end
    end_edge = clk_edges;
    while (stream_accepted[slice] < slot_end + 2 && clk_edges - end_edge < 40000) begin
      @(negedge clk);
    end
    repeat (500) @(negedge clk);
    if (stream_accepted[slice] != slot_end + 2 || bin_ready[slice]) begin
      error($sformatf("stream %0d took %0d beats past its slot, with bin_ready %0d, where two wait in the skid buffer",
                      slice, stream_accepted[slice] - slot_end, bin_ready[slice]));
    end
    while (stream_accepted[slice] < slot_end + 3) begin
      @(negedge clk);
    end
    stall_cycles[slice] = clk_edges - end_edge;
  endtask

  // A core reset while every slice analyzes with two beats of its next slot in the skid buffer. The memories
  // are not loaded, so the analyses are cut before their results mean anything. Beats taken before the reset
  // are not slot starts since reset, so every slice must come out idle with no slot start counted.
  task automatic run_resets();
    load_dataset(0, "empty");
    reset_both();

    // MAP WORDS
    // Every map bit of every slice reads back, since the workload's maps leave some bits at zero
    for (int slice = 0; slice < SLICES; slice++) begin
      window_write(slice, 0, 240 + slice, {32'($urandom), 32'hFFFF_FFFF}, 1'b0, "map test word");
      expect_word(slice, 0, 240 + slice, 64'h0000_0000_FFFF_FFFF, "map keeps bits 31:0");
    end

    // CORE RESET WITH BEATS WAITING
    for (int slice = 0; slice < SLICES; slice++) begin
      arm_job(slice, 0);
      queue_good_slot(slice, 0, 1'(slice));
      queue_pause(slice, 200);
      queue_partial_slot(slice, 0, 8, -1);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      while (stream_accepted[slice] < SLOT_BEATS + 2) begin
        @(negedge clk);
      end
    end
    repeat (100) @(negedge clk);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (stream_accepted[slice] != SLOT_BEATS + 2) begin
        error($sformatf("stream %0d took %0d beats of the next slot while its slice analyzes, expected two", slice,
                        stream_accepted[slice] - SLOT_BEATS));
      end
    end
    expect_read(slice_register(5, STATUS), 32'h0000_0004, 32'h0000_001F, 1'b0, "slice 5 analyzing");
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_stream_idle(slice, 200);
      expect_registers(slice, 32'h0, 32'h0000_001F, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0, 32'h0,
                       "beats in the skid buffer at the core reset");
    end

    // The next slot start is taken normally
    for (int slice = 0; slice < SLICES; slice++) begin
      queue_partial_slot(slice, 0, 4, -1);
    end
    wait_stream_idle(0, 200);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_read(slice_register(slice, STATUS), 32'h0000_0001, 32'h0000_001F, 1'b0, "capturing after the core reset");
      expect_read(slice_register(slice, SLOT), 32'h0000_0000, 32'h0000_FFFF, 1'b0, "first slot after the core reset");
    end

    // APB RESET AT EVERY STEP OF A TRANSFER
    // presetn falls 0.3 ns after each falling edge in turn, from the first cycle of the access phase on, for an
    // access that the APB block answers and one that crosses the bridge.
    for (int delay = 0; delay < 4; delay++) begin
      cut_transfer(16'h0000, delay);
    end
    for (int delay = 0; delay < 10; delay++) begin
      cut_transfer(slice_register(delay % SLICES, STATUS), delay);
    end
    expect_registers(3, 32'h0000_0001, 32'h0000_001F, 32'h0000_0000, 32'h0000_FFFF, 32'h0, 32'h0,
                     "after the APB resets");
  endtask

  task automatic cut_transfer(input logic [15:0] address, input int delay);
    logic [31:0] unused;
    bit slave_error;
    bit abandoned;
    fork
      apb_call(1'b0, address, 32'h0, 4'h0, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, "cut read", unused, slave_error,
               abandoned);
      begin
        while (!(apb_psel && apb_penable && apb_paddr == address)) begin
          @(pclk_sample);
        end
        repeat (delay) @(negedge pclk);
        #(0.3);
        presetn = 1'b0;
      end
    join
    repeat (4) @(negedge pclk);
    release_with_read(16'h0000, ID_VALUE, "ID read on the first edge after presetn");
  endtask

  // MAIN
  initial begin
    string test;
    for (int slice = 0; slice < SLICES; slice++) begin
      stream_gap_percent[slice] = 0;
      stream_head[slice] = 0;
      stream_pause[slice] = 0;
      stream_tail[slice] = 0;
      slot_ends[slice] = 0;
      expect_head[slice] = 0;
      expect_tail[slice] = 0;
      headers[slice] = 0;
      stream_accepted[slice] = 0;
      stream_stalls[slice] = 0;
      packets_done[slice] = 0;
      twin_count[slice] = 0;
      stall_cycles[slice] = 0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("test %s", test);
    case (test)
      "workload": run_workload();
      "resets": run_resets();
      default: error($sformatf("no test named %s", test));
    endcase
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
