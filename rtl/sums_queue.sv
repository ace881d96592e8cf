// Flush queue and read-add-write engine for one sums memory.
module sums_queue #(
  parameter int LANES = 2,
  parameter bit IMAGE = 1'b0,
  parameter int WIDTH = IMAGE ? 158 : 204
) (
  input  logic                        clk,
  input  logic                        unit_clk,
  input  logic                        scan_en,
  input  logic                        rst_n,
  input  logic                        pass_start,
  input  logic                        evm_pass,
  input  logic [LANES-1:0]            fl_valid,
  input  logic [LANES-1:0][5:0]       fl_user,
  input  logic [LANES-1:0][WIDTH-1:0] fl_data,
  output logic                        mem_ce,
  output logic                        mem_we,
  output logic [5:0]                  mem_addr,
  output logic [WIDTH-1:0]            mem_wdata,
  input  logic [WIDTH-1:0]            mem_rdata,
  output logic [63:0]                 touched,
  output logic                        busy
);

  localparam int DEPTH = 4;
  localparam int SLOTS = 2 * LANES;    // two landing registers a lane

  // Field bounds. The EVM own layout is the first three fields of the image layout.
  localparam int FIT_FIELDS = 8;
  localparam int FIT_LOW [FIT_FIELDS+1] = '{0, 14, 37, 54, 84, 105, 134, 172, 204};
  localparam int WIDE_FIELDS = 4;
  localparam int WIDE_LOW [WIDE_FIELDS+1] = '{0, 14, 62, 110, 158};
  localparam int EVM_WIDTH = 110;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_ADD,
    ENGINE_WRITE
  } engine_state_t;

  // QUEUE STATE
  logic [SLOTS-1:0]             landing_valid;
  logic [SLOTS-1:0][5:0]        landing_user;
  logic [SLOTS-1:0][WIDTH-1:0]  landing_data;
  logic [SLOTS-1:0][DEPTH-1:0]  landing_match;   // landing user equals entry user
  logic [SLOTS-1:0]             landing_write;

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][5:0]        entry_user;
  logic [DEPTH-1:0][WIDTH-1:0]  entry_data;
  logic [DEPTH-1:0]             entry_first;     // first flush of the user in this pass

  engine_state_t                state;
  logic [1:0]                   active;

  // FIELD ADDER
  // Every field adds on its own, so no carry crosses into the next field.
  logic [WIDTH-1:0] add_a;
  logic [WIDTH-1:0] add_b;
  logic [WIDTH-1:0] add_sum;

  if (IMAGE) begin : g_image_add
    for (genvar field = 0; field < WIDE_FIELDS; field++) begin : g_field
      localparam int LOW = WIDE_LOW[field];
      localparam int HIGH = WIDE_LOW[field+1] - 1;

      assign add_sum[HIGH:LOW] = add_a[HIGH:LOW] + add_b[HIGH:LOW];
    end
  end
  else begin : g_own_add
    logic [WIDTH-1:0]     fit_sum;
    logic [EVM_WIDTH-1:0] evm_sum;

    for (genvar field = 0; field < FIT_FIELDS; field++) begin : g_fit
      localparam int LOW = FIT_LOW[field];
      localparam int HIGH = FIT_LOW[field+1] - 1;

      assign fit_sum[HIGH:LOW] = add_a[HIGH:LOW] + add_b[HIGH:LOW];
    end

    for (genvar field = 0; field < WIDE_FIELDS - 1; field++) begin : g_evm
      localparam int LOW = WIDE_LOW[field];
      localparam int HIGH = WIDE_LOW[field+1] - 1;

      assign evm_sum[HIGH:LOW] = add_a[HIGH:LOW] + add_b[HIGH:LOW];
    end

    assign add_sum = evm_pass ? {{(WIDTH-EVM_WIDTH){1'b0}}, evm_sum} : fit_sum;
  end

  // ENGINE PICK
  logic [DEPTH-1:0] candidates;
  logic             pick_found;
  logic [1:0]       pick;

  always_comb begin
    candidates = entry_valid;
    if (state == ENGINE_WRITE) begin
      candidates[active] = 1'b0;
    end
  end

  always_comb begin
    pick_found = 1'b0;
    pick = 2'd0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (candidates[entry]) begin
        pick_found = 1'b1;
        pick = 2'(entry);
      end
    end
  end

  // ENGINE
  // The first flush of a user in a pass is written without a read.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      active <= 2'd0;
    end
    else begin
      case (state)
        ENGINE_READ: begin
          state <= ENGINE_ADD;
        end
        ENGINE_ADD: begin
          state <= ENGINE_WRITE;
        end
        default: begin
          if (pick_found) begin
            state <= entry_first[pick] ? ENGINE_WRITE : ENGINE_READ;
            active <= pick;
          end
          else begin
            state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign mem_ce = (state == ENGINE_READ) || (state == ENGINE_WRITE);
  assign mem_we = state == ENGINE_WRITE;
  assign mem_addr = entry_user[active];
  assign mem_wdata = entry_data[active];

  // TOUCHED VECTOR
  logic touched_load;
  logic touched_clk;

  assign touched_load = !rst_n || pass_start || (state == ENGINE_WRITE);

  clock_gate u_touched_gate (
    .clk         (clk),
    .enable      (touched_load),
    .test_enable (scan_en),
    .gated_clk   (touched_clk)
  );

  always_ff @(posedge touched_clk) begin
    if (!rst_n) begin
      touched <= 64'd0;
    end
    else if (pass_start) begin
      touched <= 64'd0;
    end
    else begin
      touched <= touched | (64'd1 << entry_user[active]);
    end
  end

  // INSERT
  // The adder belongs to the engine in its add cycle, so no flush enters the queue then.
  logic [DEPTH-1:0] mergeable;
  logic             take_found;
  logic [2:0]       take_slot;
  logic [DEPTH-1:0] merge_hits;
  logic             merge;
  logic [1:0]       merge_entry;
  logic             allocate_found;
  logic [1:0]       allocate_entry;
  logic             allocate;
  logic             insert_allowed;

  always_comb begin
    mergeable = entry_valid;
    if ((state == ENGINE_ADD) || (state == ENGINE_WRITE)) begin
      mergeable[active] = 1'b0;
    end
  end

  always_comb begin
    take_found = 1'b0;
    take_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (landing_valid[slot]) begin
        take_found = 1'b1;
        take_slot = 3'(slot);
      end
    end
  end

  assign merge_hits = landing_match[take_slot] & mergeable;

  always_comb begin
    merge_entry = 2'd0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (merge_hits[entry]) begin
        merge_entry = 2'(entry);
      end
    end
  end

  always_comb begin
    allocate_found = 1'b0;
    allocate_entry = 2'd0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        allocate_found = 1'b1;
        allocate_entry = 2'(entry);
      end
    end
  end

  assign insert_allowed = take_found && (state != ENGINE_ADD);
  assign merge = insert_allowed && (|merge_hits);
  assign allocate = insert_allowed && !(|merge_hits) && allocate_found;

  always_comb begin
    if (state == ENGINE_ADD) begin
      add_a = entry_data[active];
      add_b = mem_rdata;
    end
    else begin
      add_a = entry_data[merge_entry];
      add_b = landing_data[take_slot];
    end
  end

  // ENTRIES
  // A second entry of one user can only be allocated in the write cycle of the first, when the touched bit
  // is not set yet, so that write counts as well.
  logic allocate_first;

  assign allocate_first = !touched[landing_user[take_slot]]
                       && !((state == ENGINE_WRITE) && (entry_user[active] == landing_user[take_slot]));

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_user <= '0;
      entry_first <= '0;
    end
    else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (allocate && (allocate_entry == 2'(entry))) begin
          entry_valid[entry] <= 1'b1;
          entry_user[entry] <= landing_user[take_slot];
          entry_first[entry] <= allocate_first;
        end
        else if ((state == ENGINE_WRITE) && (active == 2'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Each entry's data has its own clock, open in the cycles that write it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             add_here;
    logic             load;
    logic             data_clk;
    logic [WIDTH-1:0] data;

    assign add_here = ((state == ENGINE_ADD) && (active == 2'(entry))) || (merge && (merge_entry == 2'(entry)));
    assign load = add_here || (allocate && (allocate_entry == 2'(entry)));

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (add_here) begin
        data <= add_sum;
      end
      else begin
        data <= landing_data[take_slot];
      end
    end

    assign entry_data[entry] = data;
  end

  // LANDING REGISTERS
  // A lane can flush one set in two consecutive cycles (a one-bin image segment after a resource block
  // without data), so each lane lands in the first of its two registers that is free. The formal check of
  // this queue proves that a lane never finds both full, given the flush pattern of the lanes.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      landing_write[2*lane] = fl_valid[lane] && !landing_valid[2*lane];
      landing_write[2*lane+1] = fl_valid[lane] && landing_valid[2*lane];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      landing_valid <= '0;
      landing_user <= '0;
    end
    else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (landing_write[slot]) begin
          landing_valid[slot] <= 1'b1;
          landing_user[slot] <= fl_user[slot/2];
        end
        else if ((merge || allocate) && (take_slot == 3'(slot))) begin
          landing_valid[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_landing
    logic             data_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (landing_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= fl_data[slot/2];
    end

    assign landing_data[slot] = data;
  end

  // USER MATCHES
  // Matches are formed on the next cycle's users, so they are ready for the merge decision.
  logic [DEPTH-1:0]      entry_valid_next;
  logic [DEPTH-1:0][5:0] entry_user_next;
  logic [SLOTS-1:0][5:0] landing_user_next;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_valid_next[entry] = entry_valid[entry];
      entry_user_next[entry] = entry_user[entry];
      if (allocate && (allocate_entry == 2'(entry))) begin
        entry_valid_next[entry] = 1'b1;
        entry_user_next[entry] = landing_user[take_slot];
      end
      else if ((state == ENGINE_WRITE) && (active == 2'(entry))) begin
        entry_valid_next[entry] = 1'b0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      landing_user_next[slot] = landing_write[slot] ? fl_user[slot/2] : landing_user[slot];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      landing_match <= '0;
    end
    else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          landing_match[slot][entry] <= entry_valid_next[entry] && (entry_user_next[entry] == landing_user_next[slot]);
        end
      end
    end
  end

  assign busy = (|fl_valid) || (|landing_valid) || (|entry_valid) || (state != ENGINE_IDLE);

endmodule
