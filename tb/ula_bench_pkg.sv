// Datasets, beat formats and report headers shared by the slice and top testbenches.
package ula_bench_pkg;

  // SLOT AND MEMORY SIZES
  localparam int SYMBOLS = 14;
  localparam int SYMBOL_BEATS = 306;
  localparam int SLOT_BEATS = SYMBOLS * SYMBOL_BEATS;
  localparam int MAP_WORDS_USED = 238;
  localparam int EQUALIZER_BASE = 128;
  localparam int RESOURCE_BLOCKS = 51;
  localparam int IMAGE_BASE = 64;
  localparam int SETS = 8;

  // BEAT FLAGS IN A STREAM QUEUE ENTRY
  localparam int FLAG_SLOT_END = 80;
  localparam int FLAG_PAUSE = 81;

  // DATASET STORE
  string set_name [SETS];
  int set_users [SETS];
  logic [31:0] set_map [SETS][256];
  logic [63:0] set_corr [SETS][256];
  logic [79:0] set_beat [SETS][SLOT_BEATS];
  logic [63:0] set_slice_users [SETS][256];
  logic [63:0] set_top_users [SETS][128];
  logic [63:0] set_present [SETS];
  int set_tag_faults [SETS];

  // One dataset folder of tests/cases into store entry index.
  task automatic load_set(input int index, input string name);
    string folder;
    string line;
    int file;
    int users;
    int found;
    logic [31:0] map_words [256];
    logic [63:0] corr_words [256];
    logic [79:0] beats [SLOT_BEATS];
    logic [63:0] slice_words [256];
    logic [63:0] top_words [128];

    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "map.hex"}, map_words);
    $readmemh({folder, "corr.hex"}, corr_words);
    $readmemh({folder, "bins.hex"}, beats);
    $readmemh({folder, "slice_users.hex"}, slice_words);
    $readmemh({folder, "res_users.hex"}, top_words);

    users = -1;
    file = $fopen({folder, "meta.txt"}, "r");
    if (file != 0) begin
      found = $fgets(line, file);
      if (found > 0) begin
        found = $sscanf(line, "users %d", users);
      end
      $fclose(file);
    end

    set_name[index] = name;
    set_users[index] = users;
    for (int word = 0; word < 256; word++) begin
      set_map[index][word] = map_words[word];
      set_corr[index][word] = corr_words[word];
      set_slice_users[index][word] = slice_words[word];
    end
    for (int word = 0; word < 128; word++) begin
      set_top_users[index][word] = top_words[word];
    end
    set_tag_faults[index] = 0;
    for (int beat = 0; beat < SLOT_BEATS; beat++) begin
      set_beat[index][beat] = beats[beat];
      if (beats[beat][79:64] != beat_tag(beat / SYMBOL_BEATS, beat % SYMBOL_BEATS)) begin
        set_tag_faults[index]++;
      end
    end
    set_present[index] = map_users(index);
  endtask

  // Users named by any entry of the map, whatever its kind.
  function automatic logic [63:0] map_users(input int index);
    logic [63:0] users;
    logic [31:0] word;
    users = '0;
    for (int address = 0; address < MAP_WORDS_USED; address++) begin
      word = set_map[index][address];
      for (int entry = 0; entry < 3; entry++) begin
        users[word[10*entry +: 6]] = 1'b1;
      end
    end
    return users;
  endfunction

  task automatic copy_set(input int from, input int to);
    set_name[to] = set_name[from];
    set_users[to] = set_users[from];
    set_map[to] = set_map[from];
    set_corr[to] = set_corr[from];
    set_beat[to] = set_beat[from];
    set_slice_users[to] = set_slice_users[from];
    set_top_users[to] = set_top_users[from];
    set_present[to] = set_present[from];
    set_tag_faults[to] = set_tag_faults[from];
  endtask

  // USER RENAMING
  // A user's number only keys its words and orders the report, so a renamed dataset has the same results. The
  // new number must be free in the map.
  task automatic rename_user(input int index, input int from, input int to);
    logic [31:0] word;
    for (int address = 0; address < MAP_WORDS_USED; address++) begin
      word = set_map[index][address];
      for (int entry = 0; entry < 3; entry++) begin
        if (word[10*entry +: 6] == 6'(from)) begin
          word[10*entry +: 6] = 6'(to);
        end
      end
      set_map[index][address] = word;
    end
    set_corr[index][to] = set_corr[index][from];
    set_corr[index][IMAGE_BASE + to] = set_corr[index][IMAGE_BASE + from];
    set_present[index] = map_users(index);
    set_name[index] = $sformatf("%s with user %0d as %0d", set_name[index], from, to);
    rename_in_report(index, 1'b0, from, to);
    rename_in_report(index, 1'b1, from, to);
  endtask

  // Renames a user in its beat A and puts the users back in ascending order.
  task automatic rename_in_report(input int index, input bit top, input int from, input int to);
    logic [63:0] beats [256];
    logic [63:0] moved [4];
    int size;
    int place;
    size = top ? 2 : 4;
    beats = set_slice_users[index];
    if (top) begin
      for (int beat = 0; beat < 128; beat++) begin
        beats[beat] = set_top_users[index][beat];
      end
    end

    for (int user = 0; user < set_users[index]; user++) begin
      if (beats[size * user][63:58] == 6'(from)) begin
        beats[size * user][63:58] = 6'(to);
      end
    end
    for (int user = 1; user < set_users[index]; user++) begin
      for (int beat = 0; beat < size; beat++) begin
        moved[beat] = beats[size * user + beat];
      end
      place = user;
      while (place > 0 && beats[size * (place - 1)][63:58] > moved[0][63:58]) begin
        for (int beat = 0; beat < size; beat++) begin
          beats[size * place + beat] = beats[size * (place - 1) + beat];
        end
        place--;
      end
      for (int beat = 0; beat < size; beat++) begin
        beats[size * place + beat] = moved[beat];
      end
    end

    if (top) begin
      for (int beat = 0; beat < 128; beat++) begin
        set_top_users[index][beat] = beats[beat];
      end
    end else begin
      set_slice_users[index] = beats;
    end
  endtask

  // Tag of a beat in stream order.
  function automatic logic [15:0] beat_tag(input int symbol, input int beat);
    logic [15:0] tag;
    tag = '0;
    tag[12:9] = 4'(symbol);
    tag[8:0] = 9'(beat);
    return tag;
  endfunction

  // REPORT HEADER
  function automatic logic [63:0] header(input int slice, input bit tag_error, input bit missed,
                                         input int slot, input int users, input int drops);
    logic [63:0] beat;
    beat = '0;
    beat[63:56] = 8'hA5;
    beat[55:53] = 3'(slice);
    beat[52] = tag_error;
    beat[51] = missed;
    beat[47:32] = 16'(slot);
    beat[31:24] = 8'(users);
    beat[15:0] = 16'(drops);
    return beat;
  endfunction

  function automatic string header_text(input logic [63:0] beat);
    return $sformatf("marker %h slice %0d tag error %0d missed %0d slot %0d users %0d drops %0d",
                     beat[63:56], beat[55:53], beat[52], beat[51], beat[47:32], beat[31:24], beat[15:0]);
  endfunction

  // FINAL CORRECTIONS FROM A TOP REPORT
  // The rotation and image words that the solver leaves for a reported user, from its two top beats.
  function automatic logic [63:0] rotation_word(input logic [63:0] beat_a, input logic [63:0] beat_b);
    logic [63:0] word;
    word = '0;
    word[15:0] = beat_b[31:16];
    word[31:16] = beat_b[63:48];
    word[47:32] = beat_b[47:32];
    word[50:48] = beat_a[50:48];
    return word;
  endfunction

  function automatic logic [63:0] image_word(input logic [63:0] beat_a, input logic [63:0] beat_b);
    logic [63:0] word;
    word[15:0] = beat_a[15:0];
    word[31:16] = beat_a[31:16];
    word[47:32] = beat_b[31:16];
    word[63:48] = beat_b[47:32];
    return word;
  endfunction

endpackage
