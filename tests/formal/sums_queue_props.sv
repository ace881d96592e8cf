// Lane flush pattern and landing-register checks, bound into every sums_queue.
module sums_queue_props #(
  parameter int LANES = 2,
  parameter bit IMAGE = 1'b0,
  parameter int SLOTS = 2 * LANES
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  pass_start,
  input logic                  evm_pass,
  input logic                  busy,
  input logic [LANES-1:0]      fl_valid,
  input logic [SLOTS-1:0]      landing_valid,
  input logic [SLOTS-1:0][5:0] landing_user,
  input logic [SLOTS-1:0][3:0] landing_match,
  input logic [3:0]            entry_valid,
  input logic [3:0][5:0]       entry_user,
  input logic [1:0]            state,
  input logic [1:0]            active,
  input logic                  merge
);

  localparam logic [1:0] ENGINE_IDLE = 2'd0;
  localparam logic [1:0] ENGINE_ADD = 2'd2;
  localparam int HELD_LIMIT = IMAGE ? 2 * LANES : LANES;

  // RESET
  // Reset is asserted in the first cycle and may stay asserted for a few more.
  logic first = 1'b1;
  logic started = 1'b0;
  logic released;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    released <= started && rst_n;
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (released) begin
      assume (rst_n);
    end
  end

  // PASS INPUTS
  logic evm_pass_held;

  always_ff @(posedge clk) begin
    evm_pass_held <= evm_pass;
  end

  always_comb begin
    assume (!scan_en);
    if (!first) begin
      assume (evm_pass == evm_pass_held);
    end
    if (busy) begin
      assume (!pass_start);
    end
  end

  // FLUSH PATTERN
  // Each lane walks its resource blocks in frames of 12 cycles. The phase of
  // each lane is free and fixed, and the lanes' phases are not related.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] offset;             // cycle within the frame
    logic       flushed_last;       // flush in the cycle before
    logic       frame_flushed;      // flush earlier in this frame
    logic       last_frame_flushed;

    always_ff @(posedge clk) begin
      offset <= (offset == 4'd11) ? 4'd0 : offset + 4'd1;
      flushed_last <= fl_valid[lane];
      if (offset == 4'd11) begin
        last_frame_flushed <= frame_flushed || fl_valid[lane];
        frame_flushed <= 1'b0;
      end
      else if (fl_valid[lane]) begin
        frame_flushed <= 1'b1;
      end
    end

    always_comb begin
      assume (offset < 4'd12);
      if (fl_valid[lane]) begin
        if (!IMAGE) begin
          assume ((offset == 4'd1) || ((offset == 4'd2) && !flushed_last));
        end
        else begin
`ifdef THREE_IN_A_ROW
          assume ((offset >= 4'd2) && (offset <= 4'd4));
`else
          assume ((offset == 4'd2) || (offset == 4'd3));
`endif
`ifndef PAIRS_BACK_TO_BACK
          if (flushed_last) begin
            assume (!last_frame_flushed);
          end
`endif
        end
      end
    end
  end

  // QUEUE OCCUPANCY
  int held;

  always_comb begin
    held = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      held += int'(landing_valid[slot]);
    end
    for (int entry = 0; entry < 4; entry++) begin
      held += int'(entry_valid[entry]);
    end
  end

  // SUPPORTING INVARIANTS
  // Induction needs them. The queue holds at most one flush a lane for the
  // own set and two a lane for the image set, landing registers and entries
  // together. A weakened pattern can break them before the claim, so the run
  // that searches for an overwrite under such a pattern leaves them out.
`ifndef CLAIM_ONLY
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      always_comb begin
        if (started) begin
          match_current: assert (landing_match[slot][entry]
                                 == (entry_valid[entry] && (entry_user[entry] == landing_user[slot])));
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_own
    always_comb begin
      if (started && !IMAGE) begin
        second_unused: assert (!landing_valid[2*lane+1]);
      end
    end
  end

  always_comb begin
    if (started) begin
      if (state != ENGINE_IDLE) begin
        active_valid: assert (entry_valid[active]);
      end
      held_bound: assert (held <= HELD_LIMIT);
    end
  end
`endif

  // CLAIM
  for (genvar lane = 0; lane < LANES; lane++) begin : g_claim
    always_comb begin
      if (started && fl_valid[lane]) begin
        landing_overwrite: assert (!(landing_valid[2*lane] && landing_valid[2*lane+1]));
      end
    end
  end

  // COVERAGE
  // The cases the claim is about must be reachable under the pattern.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_reach
    always_comb begin
      if (started) begin
        lane_flush: cover (fl_valid[lane]);
        if (IMAGE) begin
          second_landing: cover (fl_valid[lane] && landing_valid[2*lane]);
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      held_limit: cover (held == HELD_LIMIT);
      if (LANES > 1) begin
        landing_in_add: cover ((state == ENGINE_ADD) && (|landing_valid));
      end
      if (IMAGE || (LANES > 1)) begin
        merged: cover (merge);
      end
    end
  end

endmodule

bind sums_queue sums_queue_props #(
  .LANES (LANES),
  .IMAGE (IMAGE)
) u_props (
  .state (state),
  .*
);
