// Slice testbench: the bin stream, the configuration and job ports and the slice report.
module ula_slice_tb #(
  parameter int LANES = 2
);
  import ula_bench_pkg::*;

  localparam int CFG_WAIT_LIMIT = 64;

  // The limit holds at two lanes. Each further symbol that a lane takes adds 612 cycles to each of the five passes.
  localparam int LANE_SYMBOLS = (SYMBOLS + LANES - 1) / LANES;
  localparam int ANALYSIS_LIMIT = 36000 + 5 * 612 * (LANE_SYMBOLS - 7);

  // Stream faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_DROP = 1;
  localparam int FAULT_DUPLICATE = 2;
  localparam int FAULT_SWAP = 3;
  localparam int FAULT_TAG = 4;
  localparam int FAULT_INVERT = 5;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real clk_half_ns = 0.45211;
  longint clk_edges = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    forever #(clk_half_ns) clk = ~clk;
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  // Stimulus changes on falling edges and outputs are sampled just ahead of each rising edge. The simulator runs
  // nonblocking assignments in initial blocks as blocking ones, so stimulus on the rising edge would race the slice.
  event clk_sample;

  always @(negedge clk) begin
    #(clk_half_ns - 0.05);
    -> clk_sample;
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

  // The sign-off runs take the slice's own LANES. Other lane counts are built with LANE_OVERRIDE defined.
  ula_slice
`ifdef LANE_OVERRIDE
    #(.LANES (LANES))
`endif
  dut (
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
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 600;
    end
    #(limit_us * 1000.0);
    error($sformatf("watchdog: the run is still going after %0d us", limit_us));
    finish_run();
  end

  // CONFIGURATION PORT
  int cfg_requests = 0;
  int cfg_answers = 0;
  logic [63:0] cfg_answer_data = '0;
  bit cfg_answer_error = 1'b0;

  // One request, then its one-cycle answer. Idle request fields carry noise, which the slice must ignore.
  task automatic cfg_access(input bit write, input int space, input int address, input logic [63:0] data,
                            output logic [63:0] read_data, output bit slave_error);
    int waits;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_space = 1'(space);
    cfg_addr = 8'(address);
    cfg_wdata = data;
    cfg_requests++;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_space = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = {$urandom, $urandom};
    waits = 0;
    read_data = '0;
    slave_error = 1'b0;
    forever begin
      if (cfg_answers >= cfg_requests) begin
        read_data = cfg_answer_data;
        slave_error = cfg_answer_error;
        break;
      end
      @(clk_sample);
      waits++;
      if (waits > CFG_WAIT_LIMIT) begin
        error($sformatf("configuration request to space %0d word %0d never answered", space, address));
        cfg_answers = cfg_requests;
        break;
      end
    end
  endtask

  always @(clk_sample) begin
    if (cfg_done && rst_n) begin
      cfg_answers++;
      cfg_answer_data = cfg_rdata;
      cfg_answer_error = cfg_error;
      if (cfg_answers > cfg_requests) begin
        error("cfg_done without a request");
      end
    end
  end

  task automatic write_word(input int space, input int address, input logic [63:0] value, input bit expect_error,
                            input string what);
    logic [63:0] unused;
    bit slave_error;
    cfg_access(1'b1, space, address, value, unused, slave_error);
    if (slave_error != expect_error) begin
      error($sformatf("%s: write of space %0d word %0d gave cfg_error %0d, expected %0d", what, space, address,
                      slave_error, expect_error));
    end
  endtask

  task automatic expect_word(input int space, input int address, input logic [63:0] expected, input bit expect_error,
                             input string what);
    logic [63:0] value;
    bit slave_error;
    cfg_access(1'b0, space, address, 64'h0, value, slave_error);
    if (slave_error != expect_error) begin
      error($sformatf("%s: read of space %0d word %0d gave cfg_error %0d, expected %0d", what, space, address,
                      slave_error, expect_error));
    end else if (!expect_error && value != expected) begin
      error($sformatf("%s: space %0d word %0d reads %h, expected %h", what, space, address, value, expected));
    end
  endtask

  // The map, the equalizer and the starting corrections of every user that the map names.
  task automatic load_slice(input int set);
    write_words(set, 1'b1);
  endtask

  // The starting corrections again, over the ones that the solver left.
  task automatic write_user_words(input int set);
    write_words(set, 1'b0);
  endtask

  task automatic write_words(input int set, input bit whole);
    int spaces [$];
    int words [$];
    logic [63:0] values [$];
    if (whole) begin
      for (int word = 0; word < MAP_WORDS_USED; word++) begin
        spaces.push_back(0);
        words.push_back(word);
        values.push_back({32'($urandom), set_map[set][word]});
      end
      for (int block = 0; block < RESOURCE_BLOCKS; block++) begin
        spaces.push_back(1);
        words.push_back(EQUALIZER_BASE + block);
        values.push_back(set_corr[set][EQUALIZER_BASE + block]);
      end
    end
    for (int user = 0; user < 64; user++) begin
      if (set_present[set][user]) begin
        spaces.push_back(1);
        words.push_back(user);
        values.push_back(set_corr[set][user]);
        spaces.push_back(1);
        words.push_back(IMAGE_BASE + user);
        values.push_back(set_corr[set][IMAGE_BASE + user]);
      end
    end
    for (int index = 0; index < words.size(); index++) begin
      write_word(spaces[index], words[index], values[index], 1'b0, "memory load");
    end
  endtask

  // Final corrections as the report gives them; the map and equalizer as loaded.
  task automatic expect_final_words(input int set, input int users);
    logic [63:0] beat_a;
    logic [63:0] beat_b;
    for (int user = 0; user < users; user++) begin
      beat_a = set_slice_users[set][4 * user];
      beat_b = set_slice_users[set][4 * user + 1];
      expect_word(1, int'(beat_a[63:58]), rotation_word(beat_a, beat_b), 1'b0, "final rotation word");
      expect_word(1, IMAGE_BASE + int'(beat_a[63:58]), image_word(beat_a, beat_b), 1'b0, "final image word");
    end
    expect_word(0, 9, {32'h0, set_map[set][9]}, 1'b0, "map word");
    expect_word(1, EQUALIZER_BASE + 50, set_corr[set][EQUALIZER_BASE + 50], 1'b0, "equalizer word");
  endtask

  task automatic load_dataset(input int index, input string name);
    load_set(index, name);
    if (set_users[index] < 0 || set_tag_faults[index] != 0) begin
      error($sformatf("dataset %s: users %0d, %0d beats out of stream order", name, set_users[index],
                      set_tag_faults[index]));
    end
  endtask

  // JOBS AND STATE
  task automatic arm_job(input int slot);
    @(negedge clk);
    ctl_arm = 1'b1;
    ctl_job_slot = 16'(slot);
    @(negedge clk);
    ctl_arm = 1'b0;
    ctl_job_slot = 16'($urandom);
  endtask

  // Every control output against its expected value; -1 leaves one out.
  task automatic expect_state(input string what, input int capturing, input int held, input int analyzing,
                              input int pending, input int armed, input int held_slot, input int last_slot,
                              input int job_slot, input int drops, input int releases, input int tag_errors,
                              input int missed);
    int expected [12];
    int actual [12];
    string names [12];
    repeat (8) @(clk_sample);
    expected = '{capturing, held, analyzing, pending, armed, held_slot, last_slot, job_slot, drops, releases,
                 tag_errors, missed};
    actual = '{int'(ctl_capturing), int'(ctl_held), int'(ctl_analyzing), int'(ctl_pending), int'(ctl_armed),
               int'(ctl_held_slot), int'(ctl_last_slot), int'(ctl_job_slot_out), int'(ctl_drops),
               int'(ctl_releases), int'(ctl_tag_errors), int'(ctl_missed)};
    names = '{"ctl_capturing", "ctl_held", "ctl_analyzing", "ctl_pending", "ctl_armed", "ctl_held_slot",
              "ctl_last_slot", "ctl_job_slot_out", "ctl_drops", "ctl_releases", "ctl_tag_errors", "ctl_missed"};
    for (int index = 0; index < 12; index++) begin
      if (expected[index] >= 0 && actual[index] != expected[index]) begin
        error($sformatf("%s: %s is %0d, expected %0d", what, names[index], actual[index], expected[index]));
      end
    end
  endtask

  // Analyses: their lengths, and the cycles from a slot's last beat to done
  longint analysis_start = 0;
  longint analysis_cycles [$];
  longint pending_edge [$];
  bit analyzing_seen = 1'b0;
  bit pending_seen = 1'b0;
  int analyzing_cycles = 0;
  bit counts_valid = 1'b0;
  logic [63:0] last_counts = '0;

  always @(clk_sample) begin
    if (!rst_n) begin
      analyzing_seen = 1'b0;
      pending_seen = 1'b0;
      analyzing_cycles = 0;
      counts_valid = 1'b0;
    end else begin
      if (ctl_analyzing && !analyzing_seen) begin
        analysis_start = clk_edges;
      end
      if (!ctl_analyzing && analyzing_seen) begin
        analysis_cycles.push_back(clk_edges - analysis_start);
        if (clk_edges - analysis_start > ANALYSIS_LIMIT) begin
          error($sformatf("an analysis took %0d cycles, the limit at %0d lanes is %0d", clk_edges - analysis_start,
                          LANES, ANALYSIS_LIMIT));
        end
      end
      if (ctl_pending && !pending_seen) begin
        pending_edge.push_back(clk_edges);
      end
      analyzing_seen = ctl_analyzing;
      pending_seen = ctl_pending;

      // bin_ready is registered, so it may trail the start of an analysis by a cycle or two
      analyzing_cycles = ctl_analyzing ? analyzing_cycles + 1 : 0;
      if (analyzing_cycles > 3 && bin_ready) begin
        error("bin_ready is high while the slice analyzes");
      end
      if (ctl_capturing && ctl_analyzing) begin
        error("ctl_capturing and ctl_analyzing are high together");
      end

      // Counts only rise between resets
      if (counts_valid && ({ctl_drops, ctl_releases, ctl_tag_errors, ctl_missed} != last_counts)
          && (ctl_drops < last_counts[63:48] || ctl_releases < last_counts[47:32]
              || ctl_tag_errors < last_counts[31:16] || ctl_missed < last_counts[15:0])) begin
        error($sformatf("a count fell: drops, releases, tag errors and missed were %h, now %h", last_counts,
                        {ctl_drops, ctl_releases, ctl_tag_errors, ctl_missed}));
      end
      last_counts = {ctl_drops, ctl_releases, ctl_tag_errors, ctl_missed};
      counts_valid = 1'b1;
    end
  end

  // BIN STREAM
  logic [81:0] stream_queue [$];
  int stream_gap_percent = 0;
  longint stream_accepted = 0;
  longint stream_stalls = 0;
  longint slot_end_edge [$];

  // Beats are offered back to back, with random gaps where asked; an offered beat holds until taken.
  initial begin : stream_driver
    bit taken;
    logic [81:0] entry;
    forever begin
      @(clk_sample);
      taken = bin_valid && bin_ready;
      if (bin_valid && !bin_ready) begin
        stream_stalls++;
      end
      if (taken) begin
        entry = stream_queue.pop_front();
        stream_accepted++;
        if (entry[FLAG_SLOT_END]) begin
          slot_end_edge.push_back(clk_edges + 1);
        end
      end

      @(negedge clk);
      if (stream_queue.size() != 0 && ((bin_valid && !taken) || $urandom_range(99) >= stream_gap_percent)) begin
        entry = stream_queue[0];
        bin_valid = 1'b1;
        bin_data = entry[63:0];
        bin_tag = entry[79:64];
      end else begin
        bin_valid = 1'b0;
        bin_data = {$urandom, $urandom};
        bin_tag = 16'($urandom);
      end
    end
  end

  // One slot of a dataset, perhaps with one fault at beat index position.
  task automatic queue_slot(input int set, input int fault, input int position, input logic [15:0] bad_tag,
                            input bit spare_bits);
    logic [81:0] entry;
    int source;
    for (int index = 0; index < SLOT_BEATS; index++) begin
      source = index;
      if (fault == FAULT_SWAP && index == position) begin
        source = position + 1;
      end
      if (fault == FAULT_SWAP && index == position + 1) begin
        source = position;
      end
      entry = {2'b00, set_beat[set][source]};
      if (fault == FAULT_TAG && index == position) begin
        entry[79:64] = bad_tag;
      end
      if (fault == FAULT_INVERT) begin
        entry[63:0] = ~entry[63:0];
      end

      // Tag bits 15:13 carry no meaning, so they are filled in some slots
      if (spare_bits) begin
        entry[79:77] = 3'(index * 5 + 3);
      end
      if (index == SLOT_BEATS - 1 && (fault == FAULT_NONE || fault == FAULT_INVERT)) begin
        entry[FLAG_SLOT_END] = 1'b1;
      end

      if (!(fault == FAULT_DROP && index == position)) begin
        stream_queue.push_back(entry);
      end
      if (fault == FAULT_DUPLICATE && index == position) begin
        stream_queue.push_back(entry);
      end
    end
  endtask

  task automatic queue_good_slot(input int set, input bit spare_bits);
    queue_slot(set, FAULT_NONE, 0, 16'h0, spare_bits);
  endtask

  task automatic queue_partial_slot(input int set, input int count);
    for (int index = 0; index < count; index++) begin
      stream_queue.push_back({2'b00, set_beat[set][index]});
    end
  endtask

  task automatic wait_stream_idle(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (stream_queue.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("%0d beats still to send after %0d cycles", stream_queue.size(), limit_cycles));
        break;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // SLICE REPORT
  logic [63:0] expect_header [$];
  int expect_set [$];
  int packets_done = 0;
  int packets_cut = 0;
  longint header_edge [$];
  bit packet_open = 1'b0;
  int packet_set = 0;
  int packet_beat = 0;
  int packet_length = 0;
  logic [63:0] packet_header = '0;
  bit header_offered = 1'b0;
  bit offer_waiting = 1'b0;
  logic [63:0] offer_data = '0;
  logic offer_last = 1'b0;
  int ready_percent = 100;
  bit ready_hold = 1'b0;

  // A report whose user beats are kept rather than checked, to be compared with a later one
  localparam int RECORD_SET = -2;
  logic [63:0] recorded [$];

  task automatic expect_packet(input logic [63:0] head, input int set);
    expect_header.push_back(head);
    expect_set.push_back(set);
  endtask

  always @(negedge clk) begin
    rpt_ready = !ready_hold && ($urandom_range(99) < ready_percent);
  end

  task automatic take_beat(input logic [63:0] data, input logic last);
    logic [63:0] expected;
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_beat = 0;
      packet_set = -1;
      packet_header = data;
      packet_length = 1 + 4 * int'(data[31:24]);
      if (expect_header.size() == 0) begin
        error($sformatf("unexpected report packet: %s", header_text(data)));
      end else begin
        packet_header = expect_header.pop_front();
        packet_set = expect_set.pop_front();
        packet_length = 1 + 4 * int'(packet_header[31:24]);
      end
    end

    if (packet_beat >= packet_length) begin
      error($sformatf("report runs past its %0d beats", packet_length));
    end else if (packet_beat == 0) begin
      if (data != packet_header) begin
        error($sformatf("header %h (%s), expected %h (%s)", data, header_text(data), packet_header,
                        header_text(packet_header)));
      end
    end else if (packet_set == RECORD_SET) begin
      recorded.push_back(data);
    end else if (packet_set >= 0) begin
      expected = set_slice_users[packet_set][packet_beat - 1];
      if (data != expected) begin
        error($sformatf("%s slot %0d beat %0d is %h, expected %h", set_name[packet_set], packet_header[47:32],
                        packet_beat, data, expected));
      end
    end

    if (last != (packet_beat == packet_length - 1)) begin
      error($sformatf("report beat %0d of %0d has rpt_last %0d", packet_beat, packet_length, last));
    end
    packet_beat++;
    if (last) begin
      packet_open = 1'b0;
      packets_done++;
    end
  endtask

  always @(clk_sample) begin
    if (!rst_n) begin
      if (packet_open) begin
        packets_cut++;
        packet_open = 1'b0;
      end
      offer_waiting = 1'b0;
      header_offered = 1'b0;
    end else begin
      if (offer_waiting && !rpt_valid) begin
        error("rpt_valid fell before its beat was taken");
      end else if (offer_waiting && (rpt_data != offer_data || rpt_last != offer_last)) begin
        error($sformatf("rpt_data changed from %h to %h while it waited", offer_data, rpt_data));
      end
      if (rpt_valid && !packet_open && !header_offered) begin
        header_offered = 1'b1;
        header_edge.push_back(clk_edges);
      end
      if (rpt_valid && rpt_ready) begin
        take_beat(rpt_data, rpt_last);
        header_offered = 1'b0;
      end
      offer_waiting = rpt_valid && !rpt_ready;
      offer_data = rpt_data;
      offer_last = rpt_last;
    end
  end

  task automatic wait_packets(input int count, input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (packets_done < count) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("%s: %0d reports sent, expected %0d within %0d cycles", what, packets_done, count,
                        limit_cycles));
        break;
      end
    end
  endtask

  task automatic expect_reports_done(input string what);
    if (expect_header.size() != 0) begin
      error($sformatf("%s: the report %s never came", what, header_text(expect_header[0])));
    end
    if (packet_open) begin
      error($sformatf("%s: a report is still open", what));
    end
  endtask

  // RESET
  // No port takes or offers a transfer once the reset has acted. The slice registers rst_n at its edge like its
  // other inputs, so the reset acts from the second edge that sees it low.
  int reset_edges = 0;

  always @(clk_sample) begin
    if (reset_edges >= 2 && clk_edges > 2) begin
      if (bin_ready) begin
        error("bin_ready is high in reset");
      end
      if (rpt_valid) begin
        error("rpt_valid is high in reset");
      end
      if (cfg_done) begin
        error("cfg_done is high in reset");
      end
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  task automatic reset_slice();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_idle_after_reset();
    expect_state("after reset", 0, 0, 0, 0, 0, -1, 'hFFFF, -1, 0, 0, 0, 0);
    @(clk_sample);
    if (!bin_ready) begin
      error("bin_ready is low after reset, with the bin store free");
    end
  endtask

  // Slot analyzed from a loaded slice, its report checked beat for beat.
  task automatic analyze(input int set, input int slot, input bit tag_error, input int drops, input bit spare_bits,
                         input string what);
    arm_job(slot);
    expect_packet(header(0, tag_error, 0, slot, set_users[set], drops), set);
    queue_good_slot(set, spare_bits);
    wait_packets(packets_done + 1, 60000, what);
  endtask

  // SCENARIOS
  // Two slots of the workload, timed from the last beat to done.
  task automatic run_workload();
    longint worst;
    longint cycles;
    load_dataset(0, "workload");
    reset_slice();
    expect_idle_after_reset();
    ready_percent = 80;

    load_slice(0);
    analyze(0, 0, 1'b0, 0, 1'b0, "first slot");
    expect_state("after the first slot", 0, 0, 0, 0, 0, -1, 0, 0, 0, 0, 0, 0);
    expect_final_words(0, set_users[0]);
    write_user_words(0);
    analyze(0, 1, 1'b0, 0, 1'b1, "second slot");
    expect_state("after the second slot", 0, 0, 0, 0, 0, -1, 1, 1, 0, 0, 0, 0);
    expect_reports_done("workload");

    worst = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (pending_edge.size() > slot && slot_end_edge.size() > slot) begin
        cycles = pending_edge[slot] - slot_end_edge[slot];
        $display("slot %0d: %0d cycles from the last beat to done", slot, cycles);
        if (cycles > worst) begin
          worst = cycles;
        end
      end else begin
        error($sformatf("slot %0d was not timed", slot));
      end
    end
    $display("FIGURE analysis_cycles %0d", worst);
  endtask

  // The image cases one after another, each on its own map. User 21 of channel_image is renamed 4, so that image
  // owners 4 and 20 differ in address bit 4 of the image sums alone. In dmrs_image the DMRS of user 10 is an image
  // source for user 11.
  task automatic run_images();
    string names [5];
    names = '{"image_one_user", "image_three_users", "image_timing_frequency", "channel_image", "dmrs_image"};
    for (int set = 0; set < 5; set++) begin
      load_dataset(set, names[set]);
    end
    rename_user(3, 21, 4);
    reset_slice();
    ready_percent = 60;
    stream_gap_percent = 5;
    for (int set = 0; set < 5; set++) begin
      load_slice(set);
      analyze(set, set, 1'b0, 0, set[0], set_name[set]);
      expect_final_words(set, set_users[set]);
    end
    expect_reports_done("images");
  endtask

  // LAST BLOCK USER
  // One user on resource block 50 of symbol 13 alone, with zero bins there. Zero bins leave every correction at
  // its start value and slice to the first grid point, so the report follows from doc/spec.rst (Arithmetic,
  // Solver) without a model. The user's only flush of the EVM pass is the last flush of the pass, and the report
  // must still count it.
  task automatic make_last_block_set(input int index, input int from, input int user, input int kind);
    logic [15:0] phi;
    logic [15:0] tau;
    logic [15:0] frequency;
    logic [15:0] real_part;
    logic [15:0] imag_part;
    logic [63:0] power;
    phi = 16'h2A5C;
    tau = 16'hFFF3;
    frequency = 16'h0107;
    real_part = 16'h0B21;
    imag_part = 16'hF6D0;

    copy_set(from, index);
    for (int address = 0; address < MAP_WORDS_USED; address++) begin
      set_map[index][address] = '0;
    end
    set_map[index][17 * 13 + 16][29:20] = {1'b0, 3'(kind), 6'(user)};
    for (int beat = 300; beat < SYMBOL_BEATS; beat++) begin
      set_beat[index][13 * SYMBOL_BEATS + beat][63:0] = '0;
    end
    set_corr[index][user] = {16'h0, frequency, tau, phi};
    set_corr[index][IMAGE_BASE + user] = {frequency, phi, imag_part, real_part};
    set_present[index] = map_users(index);
    set_users[index] = 1;
    set_name[index] = "last block user";

    // Frequency held (one symbol) and coefficient kept (no image bins). Each of the 12 bins adds 2 * 4^(14-k) to
    // both powers.
    power = 64'(24) << (28 - 2 * kind);
    set_slice_users[index][0] = {6'(user), 2'b00, 4'h0, 1'b0, 3'b101, 14'd12, 2'b00, imag_part, real_part};
    set_slice_users[index][1] = {tau, frequency, phi, 16'h0};
    set_slice_users[index][2] = power;
    set_slice_users[index][3] = power;
  endtask

  // Held flags, a user with kind 0 only, an empty map and a user on the last block alone, from random memory
  // contents.
  task automatic run_special();
    string names [3];
    names = '{"one_symbol_user", "kind0_only_user", "empty"};
    for (int set = 0; set < 3; set++) begin
      load_dataset(set, names[set]);
    end
    make_last_block_set(3, 2, 33, 3);
    reset_slice();
    expect_idle_after_reset();
    for (int set = 0; set < 4; set++) begin
      load_slice(set);
      analyze(set, set, 1'b0, 0, 1'b0, set_name[set]);
      expect_final_words(set, set_users[set]);
    end
    expect_reports_done("special users");
  endtask

  // MIRROR SATURATION
  // Every bin of resource block 50 holds I = -32768, Q = 0. With W[50] = 0x7FFF j the first slot equalizes those
  // bins and their mirrors to -32768 j through saturation, and with W[50] = j the second reaches the same values
  // exactly. W enters nothing else, so the two reports must match beat for beat.
  task automatic run_saturation();
    load_dataset(0, "image_one_user");
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int beat = 300; beat < SYMBOL_BEATS; beat++) begin
        set_beat[0][symbol * SYMBOL_BEATS + beat][63:0] = 64'h0000_8000_0000_8000;
      end
    end
    set_corr[0][EQUALIZER_BASE + 50] = 64'h0000_0000_7FFF_0000;
    reset_slice();
    ready_percent = 70;
    load_slice(0);
    arm_job(0);
    expect_packet(header(0, 1'b0, 1'b0, 0, set_users[0], 0), RECORD_SET);
    queue_good_slot(0, 1'b0);
    wait_packets(1, 60000, "slot with W[50] = 0x7FFF j");

    copy_set(0, 1);
    if (recorded.size() != 4 * set_users[0]) begin
      error($sformatf("recorded %0d user beats, expected %0d", recorded.size(), 4 * set_users[0]));
    end
    foreach (recorded[beat]) begin
      set_slice_users[1][beat] = recorded[beat];
    end
    set_corr[1][EQUALIZER_BASE + 50] = 64'h0000_0000_4000_0000;
    write_user_words(1);
    write_word(1, EQUALIZER_BASE + 50, set_corr[1][EQUALIZER_BASE + 50], 1'b0, "W[50] = j");
    analyze(1, 1, 1'b0, 0, 1'b1, "slot with W[50] = j");
    expect_final_words(1, set_users[1]);
    expect_reports_done("mirror saturation");
  endtask

  // Capture faults, one a slot; clean slots after them; a reset part way into a slot.
  task automatic run_faults();
    load_dataset(0, "workload");
    reset_slice();
    stream_gap_percent = 10;
    load_slice(0);

    queue_slot(0, FAULT_DROP, 3 * SYMBOL_BEATS + 100, 16'h0, 1'b0);
    wait_stream_idle(20000);
    expect_state("dropped beat", 0, 0, 0, 0, 0, -1, 0, -1, 0, 0, 1, 0);
    queue_slot(0, FAULT_DUPLICATE, 5 * SYMBOL_BEATS + 305, 16'h0, 1'b0);
    wait_stream_idle(20000);
    expect_state("duplicated beat", 0, 0, 0, 0, 0, -1, 1, -1, 0, 0, 2, 0);
    queue_slot(0, FAULT_SWAP, 1, 16'h0, 1'b1);
    wait_stream_idle(20000);
    expect_state("swapped beats", 0, 0, 0, 0, 0, -1, 2, -1, 0, 0, 3, 0);
    queue_slot(0, FAULT_TAG, 13 * SYMBOL_BEATS + 300, beat_tag(12, 300), 1'b0);
    wait_stream_idle(20000);
    expect_state("bad symbol", 0, 0, 0, 0, 0, -1, 3, -1, 0, 0, 4, 0);
    queue_slot(0, FAULT_TAG, 8 * SYMBOL_BEATS, beat_tag(7, 306), 1'b0);
    wait_stream_idle(20000);
    expect_state("beat 306", 0, 0, 0, 0, 0, -1, 4, -1, 0, 0, 5, 0);
    queue_slot(0, FAULT_TAG, 2 * SYMBOL_BEATS + 17, beat_tag(2, 17) ^ 16'h0100, 1'b0);
    wait_stream_idle(20000);
    expect_state("bad beat number", 0, 0, 0, 0, 0, -1, 5, -1, 0, 0, 6, 0);

    // The slot after the faults carries the flag; the next one, offered while bin_ready is low, does not
    arm_job(6);
    expect_packet(header(0, 1, 0, 6, set_users[0], 0), 0);
    queue_good_slot(0, 1'b1);
    while (slot_end_edge.size() == 0 || bin_ready) begin
      @(clk_sample);
    end
    queue_good_slot(0, 1'b0);
    wait_packets(1, 60000, "report after capture faults");
    wait_stream_idle(60000);
    expect_state("slot taken while bin_ready was low", 0, 1, 0, 0, 0, 7, 7, 6, 0, 0, 6, 0);
    write_user_words(0);
    arm_job(7);
    expect_packet(header(0, 0, 0, 7, set_users[0], 0), 0);
    wait_packets(2, 60000, "second report after capture faults");

    // Reset part way into a slot; capture waits for the next slot start
    queue_partial_slot(0, 2000);
    while (stream_accepted < 8 * SLOT_BEATS + 1000) begin
      @(negedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    queue_good_slot(0, 1'b0);
    wait_stream_idle(20000);
    expect_state("slot after a reset", 0, 1, 0, 0, 0, 0, 0, -1, 0, 0, 0, 0);
    write_user_words(0);
    arm_job(0);
    expect_packet(header(0, 0, 0, 0, set_users[0], 0), 0);
    wait_packets(3, 60000, "report after a reset");
    expect_reports_done("capture faults");
  endtask

  // The report held back for 1.2 slots: the held slot survives, the next one is dropped and counted.
  task automatic run_backpressure();
    longint stalls;
    longint accepted;
    load_dataset(0, "image_three_users");
    reset_slice();
    load_slice(0);
    ready_hold = 1'b1;
    arm_job(0);
    expect_packet(header(0, 0, 0, 0, set_users[0], 0), 0);
    queue_good_slot(0, 1'b0);
    while (header_edge.size() == 0) begin
      @(negedge clk);
    end

    accepted = stream_accepted;
    queue_good_slot(0, 1'b1);
    queue_slot(0, FAULT_INVERT, 0, 16'h0, 1'b0);
    while (slot_end_edge.size() < 2) begin
      @(negedge clk);
    end
    stalls = stream_stalls;
    repeat (30) @(negedge clk);
    expect_state("slot held behind a waiting report", 0, 1, 0, 1, 0, 1, 2, 0, 1, 0, 0, 0);
    while (stream_accepted < accepted + longint'(SLOT_BEATS + SLOT_BEATS / 5)) begin
      @(negedge clk);
    end
    if (stream_stalls != stalls) begin
      error($sformatf("bin_ready fell for %0d cycles while a slot was held and no analysis ran",
                      stream_stalls - stalls));
    end

    // Release; the held slot is analyzed from fresh starting corrections while the dropped one runs out
    ready_hold = 1'b0;
    wait_packets(1, 20000, "report after back-pressure");
    write_user_words(0);
    arm_job(1);
    expect_packet(header(0, 0, 0, 1, set_users[0], 1), 0);
    queue_good_slot(0, 1'b0);
    wait_packets(2, 60000, "report of the held slot");
    wait_stream_idle(60000);
    expect_state("slot captured after the analysis", 0, 1, 0, 0, 0, 3, 3, 1, 1, 0, 0, 0);
    expect_reports_done("back-pressure");
  endtask

  // Jobs that release, miss and replace; the configuration port refused during analysis and results.
  task automatic run_jobs();
    int set;
    set = 0;
    load_dataset(set, "image_one_user");
    reset_slice();
    expect_idle_after_reset();
    stream_gap_percent = 20;
    load_slice(set);
    write_word(1, 185, 64'h0123_4567_89AB_CDEF, 1'b0, "test word");
    expect_word(1, 185, 64'h0123_4567_89AB_CDEF, 1'b0, "test word");

    // Slot 0 held without a job; slot 1 dropped at full rate
    queue_good_slot(set, 1'b0);
    wait_stream_idle(20000);
    expect_state("slot 0 held", 0, 1, 0, 0, 0, 0, 0, -1, 0, 0, 0, 0);
    stream_gap_percent = 0;
    queue_slot(set, FAULT_INVERT, 0, 16'h0, 1'b0);
    wait_stream_idle(20000);
    if (stream_stalls != 0) begin
      error($sformatf("bin_ready fell for %0d cycles while slot 0 was held", stream_stalls));
    end
    expect_state("slot 1 dropped", 0, 1, 0, 0, 0, 0, 1, -1, 1, 0, 0, 0);

    // A job for slot 2 releases slot 0; slot 2 is analyzed
    arm_job(2);
    repeat (8) @(negedge clk);
    expect_state("slot 0 released", 0, 0, 0, 0, 1, -1, 1, 2, 1, 1, 0, 0);
    expect_packet(header(0, 0, 0, 2, set_users[set], 1), set);
    ready_hold = 1'b1;
    queue_good_slot(set, 1'b1);
    while (!ctl_analyzing) begin
      @(clk_sample);
    end
    write_word(1, 128, 64'h0, 1'b1, "equalizer write during analysis");
    expect_word(0, 0, 64'h0, 1'b1, "map read during analysis");
    while (!ctl_pending) begin
      @(clk_sample);
    end
    write_word(0, 5, 64'h0, 1'b1, "map write with results pending");
    expect_word(1, 185, 64'h0, 1'b1, "corrections read with results pending");
    ready_hold = 1'b0;
    wait_packets(1, 60000, "report of slot 2");
    expect_word(1, 128, set_corr[set][128], 1'b0, "equalizer word after a refused write");
    expect_word(0, 5, {32'h0, set_map[set][5]}, 1'b0, "map word after a refused write");
    expect_word(1, 185, 64'h0123_4567_89AB_CDEF, 1'b0, "test word after refused accesses");

    // Slot 3 held; jobs for slots 1 and 32771 are missed
    queue_good_slot(set, 1'b0);
    wait_stream_idle(20000);
    expect_packet(header(0, 0, 1, 1, 0, 0), set);
    arm_job(1);
    wait_packets(2, 20000, "missed job for slot 1");
    expect_packet(header(0, 0, 1, 32771, 0, 0), set);
    arm_job(32771);
    wait_packets(3, 20000, "missed job for slot 32771");
    expect_state("slot 3 held after two missed jobs", 0, 1, 0, 0, 0, 3, 3, 32771, 1, 1, 0, 2);

    // A job 32767 slots ahead releases slot 3; two replacements leave slot 5 armed
    arm_job(32770);
    repeat (8) @(negedge clk);
    expect_state("slot 3 released", 0, 0, 0, 0, 1, -1, 3, 32770, 1, 2, 0, 2);
    arm_job(100);
    arm_job(5);
    expect_state("job replaced twice", 0, 0, 0, 0, 1, -1, 3, 5, 1, 2, 0, 2);
    queue_good_slot(set, 1'b0);
    wait_stream_idle(20000);
    repeat (8) @(negedge clk);
    expect_state("slot 4 released", 0, 0, 0, 0, 1, -1, 4, 5, 1, 3, 0, 2);
    write_user_words(set);
    expect_packet(header(0, 0, 0, 5, set_users[set], 0), set);
    queue_good_slot(set, 1'b1);
    wait_packets(4, 60000, "report of slot 5");
    expect_state("after slot 5", 0, 0, 0, 0, 0, -1, 5, 5, 1, 3, 0, 2);
    expect_reports_done("jobs");
  endtask

  // TAG ERROR IN THE JOB'S OWN SLOT
  // Beat 100 of symbol 5 is lost in the job's slot, so the slot is abandoned and the next one is held. The job is
  // missed once that slot is complete, and the held slot is then analyzed by a job of its own or released by a
  // later one.
  task automatic run_tag_job();
    int lost;
    lost = 5 * SYMBOL_BEATS + 100;
    load_dataset(0, "image_three_users");
    load_dataset(1, "channel_image");
    load_dataset(2, "image_one_user");
    reset_slice();
    expect_idle_after_reset();
    stream_gap_percent = 10;
    ready_percent = 70;
    load_slice(0);

    // Slot 0 abandoned at the lost beat
    arm_job(0);
    queue_slot(0, FAULT_DROP, lost, 16'h0, 1'b0);
    wait_stream_idle(20000);
    expect_state("slot 0 abandoned", 0, 0, 0, 0, 1, -1, 0, 0, 0, 0, 1, 0);
    if (header_edge.size() != 0) begin
      error("a report started before the slot after the tag error was complete");
    end

    // Slot 1 held; the job for slot 0 is missed only then
    expect_packet(header(0, 1'b1, 1'b1, 0, 0, 0), 0);
    queue_good_slot(1, 1'b1);
    wait_packets(1, 20000, "missed job for slot 0");
    if (slot_end_edge.size() != 1 || header_edge.size() != 1 || header_edge[0] <= slot_end_edge[0]) begin
      error("the missed report for slot 0 was offered before slot 1 was complete");
    end
    expect_state("slot 1 held after the missed job", 0, 1, 0, 0, 0, 1, 1, 0, 0, 0, 1, 1);

    // The held slot analyzed with its own map and corrections
    load_slice(1);
    arm_job(1);
    expect_packet(header(0, 1'b0, 1'b0, 1, set_users[1], 0), 1);
    wait_packets(2, 60000, "report of the held slot 1");
    expect_state("after slot 1", 0, 0, 0, 0, 0, -1, 1, 1, 0, 0, 1, 1);
    expect_final_words(1, set_users[1]);

    // Slot 2 lost the same way; the held slot 3 is released by a job for slot 4
    load_slice(2);
    arm_job(2);
    queue_slot(0, FAULT_DROP, lost, 16'h0, 1'b0);
    wait_stream_idle(20000);
    expect_state("slot 2 abandoned", 0, 0, 0, 0, 1, -1, 2, 2, 0, 0, 2, 1);
    expect_packet(header(0, 1'b1, 1'b1, 2, 0, 0), 0);
    queue_good_slot(1, 1'b0);
    wait_packets(3, 20000, "missed job for slot 2");
    expect_state("slot 3 held after the missed job", 0, 1, 0, 0, 0, 3, 3, 2, 0, 0, 2, 2);
    arm_job(4);
    expect_state("slot 3 released", 0, 0, 0, 0, 1, -1, 3, 4, 0, 1, 2, 2);
    expect_packet(header(0, 1'b0, 1'b0, 4, set_users[2], 0), 2);
    queue_good_slot(2, 1'b1);
    wait_packets(4, 60000, "report of slot 4");
    expect_state("after slot 4", 0, 0, 0, 0, 0, -1, 4, 4, 0, 1, 2, 2);
    expect_reports_done("tag error in the job's slot");
  endtask

  // Reset during a report and part way into a slot; the memories keep their contents.
  task automatic run_reset();
    load_dataset(0, "image_timing_frequency");
    reset_slice();
    load_slice(0);
    write_word(1, 190, 64'h0BAD_CAFE_0BAD_CAFE, 1'b0, "marker word");
    ready_percent = 25;
    arm_job(0);
    expect_packet(header(0, 0, 0, 0, set_users[0], 0), 0);
    queue_good_slot(0, 1'b0);
    while (!(packet_open && packet_beat >= 3)) begin
      @(negedge clk);
    end
    ready_hold = 1'b1;

    // Reset in mid-report; the next slot's first beat waits at the port
    queue_partial_slot(0, 900);
    repeat (100) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    queue_good_slot(0, 1'b1);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    if (packets_cut != 1 || packets_done != 0) begin
      error($sformatf("the reset cut %0d reports and %0d ended whole, expected one cut", packets_cut, packets_done));
    end
    ready_percent = 100;
    ready_hold = 1'b0;
    wait_stream_idle(20000);
    expect_state("after reset", 0, 1, 0, 0, 0, 0, 0, -1, 0, 0, 0, 0);
    expect_word(1, 190, 64'h0BAD_CAFE_0BAD_CAFE, 1'b0, "marker word kept through reset");

    // The map and equalizer are kept; the starting corrections go in again
    write_user_words(0);
    arm_job(0);
    expect_packet(header(0, 0, 0, 0, set_users[0], 0), 0);
    wait_packets(1, 60000, "report after reset");
    expect_reports_done("reset");
  endtask

  // SHORT IMAGE KEY SEGMENTS
  // One 256QAM user on each resource block. Resource block 10 has no data, in every symbol of empty_rb and
  // hopping_users and in symbol 5 alone of dmrs_odd_symbol, so a lane flushes two image sets on consecutive bins at
  // the start of block 11. In hopping_users the users of odd symbols differ from those of even ones, so two lanes
  // flush four image sets within a few cycles. The reports are the same at any lane count, and this test also runs
  // at one and three lanes.
  task automatic run_image_keys();
    string names [3];
    int limit;
    names = '{"empty_rb", "dmrs_odd_symbol", "hopping_users"};
    limit = ANALYSIS_LIMIT + 2 * SLOT_BEATS + 4000;
    for (int set = 0; set < 3; set++) begin
      load_dataset(set, names[set]);
    end
    reset_slice();
    ready_percent = 70;
    for (int set = 0; set < 3; set++) begin
      load_slice(set);
      arm_job(set);
      expect_packet(header(0, 1'b0, 1'b0, set, set_users[set], 0), set);
      queue_good_slot(set, set[0]);
      wait_packets(set + 1, limit, set_name[set]);
      expect_final_words(set, set_users[set]);
    end
    expect_reports_done("short image key segments");
    if (analysis_cycles.size() != 3) begin
      error($sformatf("%0d analyses ended, expected 3", analysis_cycles.size()));
    end
    foreach (analysis_cycles[index]) begin
      $display("%s at %0d lanes: analysis took %0d cycles (limit %0d)", names[index], LANES,
               analysis_cycles[index], ANALYSIS_LIMIT);
    end
  endtask

  // MISSED JOBS BEHIND PENDING RESULTS
  // A missed job is used up at once, whatever waits. Up to eight missed reports wait in order behind the pending
  // report, and later missed jobs are counted only.
  task automatic wait_for(input string what, input int limit_cycles, ref logic signal);
    int cycles;
    cycles = 0;
    while (signal !== 1'b1) begin
      @(clk_sample);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("%s: not seen within %0d cycles", what, limit_cycles));
        break;
      end
    end
  endtask

  // A job for a slot older than the held one; it must be decided within a few cycles and not stay armed.
  task automatic arm_missed_job(input int slot, input int held_slot, input int last_slot, input int pending,
                                input int drops, input int tag_errors, input int missed);
    int cycles;
    arm_job(slot);
    cycles = 0;
    while (ctl_armed || int'(ctl_missed) != missed) begin
      @(clk_sample);
      cycles++;
      if (cycles > 64) begin
        break;
      end
    end
    repeat (500) @(negedge clk);
    expect_state($sformatf("missed job for slot %0d", slot), 0, 1, 0, pending, 0, held_slot, last_slot, slot,
                 drops, 0, tag_errors, missed);
  endtask

  task automatic run_missed_queue();
    int set;
    int jobs [10];
    set = 0;
    load_dataset(set, "image_one_user");
    reset_slice();
    expect_idle_after_reset();
    load_slice(set);

    // Slot 0 analyzed with its report held back; slot 1 complete and held
    ready_hold = 1'b1;
    arm_job(0);
    expect_packet(header(0, 1'b0, 1'b0, 0, set_users[set], 0), set);
    queue_good_slot(set, 1'b0);
    wait_for("results of slot 0", 2 * SLOT_BEATS + ANALYSIS_LIMIT, ctl_pending);
    queue_good_slot(set, 1'b1);
    wait_stream_idle(20000);
    expect_state("slot 1 held behind the results of slot 0", 0, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0);

    // Five missed jobs, one at a time
    for (int job = 0; job < 5; job++) begin
      arm_missed_job(65000 + job, 1, 1, 1, 0, 0, job + 1);
      expect_packet(header(0, 1'b0, 1'b1, 65000 + job, 0, 0), set);
    end
    if (packets_done != 0) begin
      error($sformatf("%0d reports sent while rpt_ready was low", packets_done));
    end
    ready_hold = 1'b0;
    wait_packets(6, 20000, "report of slot 0 and five missed reports");
    repeat (500) @(negedge clk);
    expect_state("after five missed reports", 0, 1, 0, 0, 0, 1, 1, 65004, 0, 0, 0, 5);
    if (packets_done != 6) begin
      error($sformatf("%0d reports sent, expected 6", packets_done));
    end

    // Slot 1 analyzed with its report held back. Once its header is offered, slot 2 is lost to a tag error, slot 3
    // is held and slot 4 dropped.
    write_user_words(set);
    ready_hold = 1'b1;
    arm_job(1);
    expect_packet(header(0, 1'b0, 1'b0, 1, set_users[set], 0), set);
    wait_for("results of slot 1", ANALYSIS_LIMIT, ctl_pending);
    wait_for("header of slot 1", 1000, rpt_valid);
    queue_slot(set, FAULT_DROP, 9 * SYMBOL_BEATS + 200, 16'h0, 1'b0);
    queue_good_slot(set, 1'b1);
    queue_slot(set, FAULT_INVERT, 0, 16'h0, 1'b0);
    wait_stream_idle(40000);
    expect_state("slot 3 held, slot 4 dropped", 0, 1, 0, 1, 0, 3, 4, 1, 1, 0, 1, 5);

    // Ten missed jobs; the first eight are reported, the first with the tag error and the drop. Slot 32771 lies
    // half the slot count from the held slot, and slot 2 is missed twice.
    jobs = '{2, 0, 65535, 50000, 32772, 32771, 40000, 2, 2003 + 32768, 12348 + 32768};
    for (int job = 0; job < 10; job++) begin
      arm_missed_job(jobs[job], 3, 4, 1, 1, 1, 6 + job);
      if (job < 8) begin
        expect_packet(header(0, job == 0, 1'b1, jobs[job], 0, job == 0), set);
      end
    end
    ready_hold = 1'b0;
    wait_packets(15, 20000, "report of slot 1 and eight missed reports");
    repeat (2000) @(negedge clk);
    if (packets_done != 15) begin
      error($sformatf("%0d reports sent, expected 15: a job missed while eight reports waited was reported",
                      packets_done));
    end
    expect_state("after eight missed reports", 0, 1, 0, 0, 0, 3, 4, jobs[9], 1, 0, 1, 15);

    // With the queue empty, missed jobs are reported again
    for (int job = 0; job < 2; job++) begin
      expect_packet(header(0, 1'b0, 1'b1, 60000 + job, 0, 0), set);
      arm_missed_job(60000 + job, 3, 4, 0, 1, 1, 16 + job);
    end
    wait_packets(17, 20000, "missed reports with nothing pending");

    // The held slot survived every missed job. Its report is held back while slot 5 is captured, and the job for
    // slot 5 waits for that report to be taken. Slot 5 starts from the corrections that slot 3 left, so only the
    // header of its report is checked.
    write_user_words(set);
    ready_hold = 1'b1;
    arm_job(3);
    expect_packet(header(0, 1'b0, 1'b0, 3, set_users[set], 0), set);
    wait_for("results of slot 3", ANALYSIS_LIMIT, ctl_pending);
    queue_good_slot(set, 1'b0);
    wait_stream_idle(20000);
    arm_job(5);
    repeat (2000) @(negedge clk);
    expect_state("job for slot 5 behind the results of slot 3", 0, 1, 0, 1, 1, 5, 5, 5, 1, 0, 1, 17);
    expect_packet(header(0, 1'b0, 1'b0, 5, set_users[set], 0), -1);
    ready_hold = 1'b0;
    wait_packets(19, ANALYSIS_LIMIT + 4000, "reports of slots 3 and 5");
    expect_state("after slot 5", 0, 0, 0, 0, 0, -1, 5, 5, 1, 0, 1, 17);
    expect_reports_done("missed jobs behind pending results");
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("test %s", test);
    case (test)
      "workload": run_workload();
      "images": run_images();
      "special": run_special();
      "faults": run_faults();
      "backpressure": run_backpressure();
      "jobs": run_jobs();
      "tag_job": run_tag_job();
      "saturation": run_saturation();
      "reset": run_reset();
      "image_keys": run_image_keys();
      "missed_queue": run_missed_queue();
      default: error($sformatf("no test named %s", test));
    endcase
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
