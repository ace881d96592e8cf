// Carry-save sums of one lane, keyed by user, and their flushes to the sums memory.
module lsq_accum (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic         evm,           // the wide set holds the own EVM sums
  input  logic         own_valid,
  input  logic [5:0]   own_user,
  input  logic [203:0] own_sum,
  input  logic [203:0] own_carry,
  input  logic         wide_valid,
  input  logic [5:0]   wide_user,
  input  logic [157:0] wide_value,
  input  logic         finish,
  output logic         fl_valid,
  output logic         fl_set,
  output logic [5:0]   fl_user,
  output logic [255:0] fl_data
);

  // The own set has the fit layout of the own sums. The wide set has the
  // 48-bit layout, which the image sums and the own EVM sums share, so in
  // the EVM pass the wide set is keyed by the own user and flushed as set 0.

  // FIELD LAYOUTS

  localparam int OWN_WIDTH = 204;
  localparam int WIDE_WIDTH = 158;
  localparam int OWN_FIELDS = 8;
  localparam int WIDE_FIELDS = 4;
  localparam int OWN_LOW [OWN_FIELDS+1] = '{0, 14, 37, 54, 84, 105, 134, 172, 204};
  localparam int WIDE_LOW [WIDE_FIELDS+1] = '{0, 14, 62, 110, 158};

  function automatic logic [OWN_WIDTH-1:0] own_keep();
    logic [OWN_WIDTH-1:0] keep;
    keep = '1;
    for (int field = 0; field < OWN_FIELDS; field++) begin
      keep[OWN_LOW[field]] = 1'b0;
    end
    return keep;
  endfunction

  function automatic logic [WIDE_WIDTH-1:0] wide_keep();
    logic [WIDE_WIDTH-1:0] keep;
    keep = '1;
    for (int field = 0; field < WIDE_FIELDS; field++) begin
      keep[WIDE_LOW[field]] = 1'b0;
    end
    return keep;
  endfunction

  // OWN SET

  logic [5:0]           own_key;
  logic                 own_held;
  logic                 own_change;
  logic                 own_restart;
  logic                 own_flush;
  logic [OWN_WIDTH-1:0] own_acc_sum;
  logic [OWN_WIDTH-1:0] own_acc_carry;
  logic [OWN_WIDTH-1:0] own_next_sum;
  logic [OWN_WIDTH-1:0] own_next_carry;
  logic [OWN_WIDTH-1:0] own_total;
  logic                 own_sums_clk;
  logic                 accum_clk;

  assign own_change = own_held && (own_user != own_key);
  assign own_restart = !own_held || own_change;
  assign own_flush = (own_valid && own_change) || (finish && own_held);

  csa_tree #(
    .ROWS       (4),
    .WIDTH      (OWN_WIDTH),
    .CARRY_KEEP (own_keep())
  ) u_own_tree (
    .rows  ({own_carry, own_sum, own_acc_carry & {OWN_WIDTH{!own_restart}}, own_acc_sum & {OWN_WIDTH{!own_restart}}}),
    .sum   (own_next_sum),
    .carry (own_next_carry)
  );

  clock_gate u_own_sums_clock_gate (
    .clk         (clk),
    .enable      (own_valid),
    .test_enable (scan_en),
    .gated_clk   (own_sums_clk)
  );

  always_ff @(posedge own_sums_clk) begin
    own_acc_sum <= own_next_sum;
    own_acc_carry <= own_next_carry;
  end

  always_ff @(posedge accum_clk) begin
    if (!rst_n) begin
      own_held <= 1'b0;
      own_key <= 6'd0;
    end else if (pass_start || finish) begin
      own_held <= 1'b0;
    end else if (own_valid) begin
      own_held <= 1'b1;
      own_key <= own_user;
    end
  end

  for (genvar field = 0; field < OWN_FIELDS; field++) begin : g_own_field
    localparam int LOW = OWN_LOW[field];
    localparam int SIZE = OWN_LOW[field+1] - OWN_LOW[field];
    assign own_total[LOW+:SIZE] = own_acc_sum[LOW+:SIZE] + own_acc_carry[LOW+:SIZE];
  end

  // WIDE SET

  logic [5:0]            wide_key;
  logic                  wide_held;
  logic                  wide_change;
  logic                  wide_restart;
  logic                  wide_flush;
  logic [WIDE_WIDTH-1:0] wide_acc_sum;
  logic [WIDE_WIDTH-1:0] wide_acc_carry;
  logic [WIDE_WIDTH-1:0] wide_next_sum;
  logic [WIDE_WIDTH-1:0] wide_next_carry;
  logic [WIDE_WIDTH-1:0] wide_total;
  logic                  wide_sums_clk;

  assign wide_change = wide_held && (wide_user != wide_key);
  assign wide_restart = !wide_held || wide_change;
  assign wide_flush = (wide_valid && wide_change) || (finish && wide_held);

  csa_tree #(
    .ROWS       (3),
    .WIDTH      (WIDE_WIDTH),
    .CARRY_KEEP (wide_keep())
  ) u_wide_tree (
    .rows  ({wide_value, wide_acc_carry & {WIDE_WIDTH{!wide_restart}}, wide_acc_sum & {WIDE_WIDTH{!wide_restart}}}),
    .sum   (wide_next_sum),
    .carry (wide_next_carry)
  );

  clock_gate u_wide_sums_clock_gate (
    .clk         (clk),
    .enable      (wide_valid),
    .test_enable (scan_en),
    .gated_clk   (wide_sums_clk)
  );

  always_ff @(posedge wide_sums_clk) begin
    wide_acc_sum <= wide_next_sum;
    wide_acc_carry <= wide_next_carry;
  end

  always_ff @(posedge accum_clk) begin
    if (!rst_n) begin
      wide_held <= 1'b0;
      wide_key <= 6'd0;
    end else if (pass_start || finish) begin
      wide_held <= 1'b0;
    end else if (wide_valid) begin
      wide_held <= 1'b1;
      wide_key <= wide_user;
    end
  end

  for (genvar field = 0; field < WIDE_FIELDS; field++) begin : g_wide_field
    localparam int LOW = WIDE_LOW[field];
    localparam int SIZE = WIDE_LOW[field+1] - WIDE_LOW[field];
    assign wide_total[LOW+:SIZE] = wide_acc_sum[LOW+:SIZE] + wide_acc_carry[LOW+:SIZE];
  end

  // FLUSH OUTPUT
  // Own changes fall on the first bin of a resource block and wide changes on
  // that bin or the next, so an own flush goes out at once and a wide flush
  // waits one cycle in the hold register. The port is then never asked for
  // two flushes in one cycle.

  logic                  hold_valid;
  logic                  hold_set;
  logic [5:0]            hold_user;
  logic [WIDE_WIDTH-1:0] hold_data;
  logic [OWN_WIDTH-1:0]  flush_data;
  logic                  hold_clk;
  logic                  flush_clk;

  clock_gate u_hold_clock_gate (
    .clk         (clk),
    .enable      (wide_flush),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= wide_total;
  end

  always_ff @(posedge accum_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_set <= 1'b0;
      hold_user <= 6'd0;
    end else if (wide_flush) begin
      hold_valid <= 1'b1;
      hold_set <= !evm;
      hold_user <= wide_key;
    end else if (!own_flush) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge accum_clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
      fl_set <= 1'b0;
      fl_user <= 6'd0;
    end else if (own_flush) begin
      fl_valid <= 1'b1;
      fl_set <= 1'b0;
      fl_user <= own_key;
    end else begin
      fl_valid <= hold_valid;
      fl_set <= hold_set;
      fl_user <= hold_user;
    end
  end

  clock_gate u_flush_clock_gate (
    .clk         (clk),
    .enable      (own_flush || hold_valid),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (own_flush) begin
      flush_data <= own_total;
    end else begin
      flush_data <= {{(OWN_WIDTH - WIDE_WIDTH){1'b0}}, hold_data};
    end
  end

  assign fl_data = {{(256 - OWN_WIDTH){1'b0}}, flush_data};

  // ACCUMULATOR CLOCK
  // The keys, flags and port registers run while a set is held or a flush
  // is still on its way out.

  logic accum_enable;

  assign accum_enable = !rst_n || own_valid || wide_valid || own_held || wide_held || hold_valid || fl_valid;

  clock_gate u_accum_clock_gate (
    .clk         (clk),
    .enable      (accum_enable),
    .test_enable (scan_en),
    .gated_clk   (accum_clk)
  );

endmodule
