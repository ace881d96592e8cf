// Bin stream capture: edge registers, capture buffer, tag tracking and word writes.
module bin_capture (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [63:0]  bin_data,
  input  logic [15:0]  bin_tag,
  output logic         wr_en,
  output logic [3:0]   wr_symbol,
  output logic [7:0]   wr_word,
  output logic [127:0] wr_data,
  input  logic         store_free,
  input  logic         analyzing,
  output logic         slot_start,
  output logic         slot_captured,
  output logic         slot_complete,
  output logic         tag_error
);

  localparam logic [8:0] LAST_BEAT = 9'd305;
  localparam logic [3:0] LAST_SYMBOL = 4'd13;

  // EDGE REGISTERS
  logic        edge_valid;
  logic [63:0] edge_data;
  logic [12:0] edge_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end
    else begin
      edge_valid <= bin_valid && bin_ready;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= bin_data;
    edge_tag <= bin_tag[12:0];
  end

  // CAPTURE BUFFER
  logic [3:0][76:0] entry;          // tag bits 12:0 over the beat's bins
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       fill;
  logic [2:0]       fill_next;
  logic             pop;
  logic             store_closed;

  assign pop = (fill != 3'd0) && !analyzing;

  always_comb begin
    fill_next = fill;
    if (edge_valid && !pop) begin
      fill_next = fill + 3'd1;
    end
    else if (!edge_valid && pop) begin
      fill_next = fill - 3'd1;
    end
  end

  // CONTROL CLOCK
  // Control registers change only around a beat: as it lands, as it leaves the buffer, while an event
  // pulse clears and while the store is closed.
  logic control_active;
  logic control_clk;

  assign control_active = !rst_n || edge_valid || pop || store_closed || slot_start || slot_complete || tag_error || wr_en;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
    end
    else begin
      if (edge_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill_next;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [76:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (edge_valid && (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {edge_tag, edge_data};
    end

    assign entry[index] = stored;
  end

  // Ready is computed from the fill after this edge, so one more beat can land while it falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
    end
    else begin
      bin_ready <= !analyzing && (fill_next <= 3'd1);
    end
  end

  // HEAD BEAT
  logic [3:0]  head_symbol;
  logic [8:0]  head_beat;
  logic [63:0] head_bins;
  logic        head_start;
  logic        head_expected;

  assign head_symbol = entry[read_pointer][76:73];
  assign head_beat = entry[read_pointer][72:64];
  assign head_bins = entry[read_pointer][63:0];
  assign head_start = (head_symbol == 4'd0) && (head_beat == 9'd0);

  // TAG TRACKING
  logic       capturing;
  logic [3:0] expected_symbol;
  logic [8:0] expected_beat;
  logic       store_open;
  logic       take_start;
  logic       take_beat;
  logic       last_beat;

  assign head_expected = (head_symbol == expected_symbol) && (head_beat == expected_beat);

  // Slice control lowers store_free some cycles after a slot completes. Keep the store closed
  // from completion until store_free is seen low, so a slot start in between is dropped.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      store_closed <= 1'b0;
    end
    else if (take_beat && last_beat) begin
      store_closed <= 1'b1;
    end
    else if (!store_free) begin
      store_closed <= 1'b0;
    end
  end

  assign store_open = store_free && !store_closed;

  assign take_start = pop && head_start;
  assign take_beat = pop && capturing && head_expected;
  assign last_beat = (expected_symbol == LAST_SYMBOL) && (expected_beat == LAST_BEAT);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
    end
    else if (take_start) begin
      capturing <= store_open;
    end
    else if (take_beat && last_beat) begin
      capturing <= 1'b0;
    end
    else if (pop && capturing && !head_expected) begin
      capturing <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (take_start) begin
      expected_symbol <= 4'd0;
      expected_beat <= 9'd1;
    end
    else if (take_beat) begin
      if (expected_beat == LAST_BEAT) begin
        expected_symbol <= expected_symbol + 4'd1;
        expected_beat <= 9'd0;
      end
      else begin
        expected_beat <= expected_beat + 9'd1;
      end
    end
  end

  // EVENTS
  // A slot start in the middle of a capture abandons that slot, so it counts as a tag error as well.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_captured <= 1'b0;
      slot_complete <= 1'b0;
      tag_error <= 1'b0;
    end
    else begin
      slot_start <= take_start;
      slot_captured <= take_start && store_open;
      slot_complete <= take_beat && last_beat;
      tag_error <= pop && capturing && !head_expected;
    end
  end

  // WORD WRITE
  // The even beat stays in low_bins while the odd one is written, so it forms the low half of wr_data directly.
  logic        low_load;
  logic        high_load;
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_bins;
  logic [63:0] high_bins;

  assign low_load = (take_start && store_open) || (take_beat && !expected_beat[0]);
  assign high_load = take_beat && expected_beat[0];

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_bins <= head_bins;
  end

  always_ff @(posedge high_clk) begin
    high_bins <= head_bins;
    wr_symbol <= expected_symbol;
    wr_word <= expected_beat[8:1];
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end
    else begin
      wr_en <= high_load;
    end
  end

  assign wr_data = {high_bins, low_bins};

endmodule
