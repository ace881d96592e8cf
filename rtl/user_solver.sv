// Per-user solver for the rotation and image corrections and the reciprocals they use.
module user_solver (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         start,
  input  logic         recip_step,
  input  logic [63:0]  touched_own,
  input  logic [63:0]  touched_image,
  output logic         sum_rd_en,
  output logic         sum_rd_set,
  output logic [5:0]   sum_rd_user,
  input  logic [255:0] sum_rd_data,
  output logic         corr_en,
  output logic         corr_we,
  output logic [7:0]   corr_addr,
  output logic [63:0]  corr_wdata,
  input  logic [63:0]  corr_rdata,
  output logic         done
);

  // Every user runs through a fixed schedule of stages, counted from the
  // cycle of its own sums read. A user enters every SOLVE_SPACING cycles in
  // a solve and every RECIP_SPACING cycles in the reciprocal step, so two
  // users are in flight at once. The stages are placed so that the two never
  // meet on a multiplier, the divider, a memory port or a working register.

  localparam int SOLVE_SPACING = 12;
  localparam int RECIP_SPACING = 28;
  localparam int DIVIDE_LATENCY = 9;

  // SOLVE STAGES

  localparam int S_OWN_DATA = 2;
  localparam int S_IMAGE_READ = 2;
  localparam int S_RECIP_READ = 3;
  localparam int S_IMAGE_DATA = S_IMAGE_READ + 2;
  localparam int S_RECIP_DATA = S_RECIP_READ + 2;
  localparam int S_DIVIDE = S_IMAGE_DATA + 2;
  localparam int S_FREQ_FIRST = S_OWN_DATA + 1;
  localparam int S_TIME_FIRST = S_FREQ_FIRST + 1;
  localparam int S_FREQ_SECOND = S_FREQ_FIRST + 2;
  localparam int S_TIME_SECOND = S_TIME_FIRST + 2;
  localparam int S_FREQ_SCALE = S_FREQ_SECOND + 2;
  localparam int S_TIME_SCALE = S_TIME_SECOND + 2;
  localparam int S_FREQ_DELTA = S_FREQ_SCALE + 3;
  localparam int S_TIME_DELTA = S_TIME_SCALE + 3;
  localparam int S_PHASE_FIRST = S_FREQ_DELTA;
  localparam int S_PHASE_SECOND = S_TIME_DELTA + 1;
  localparam int S_PHASE_SCALE = S_PHASE_SECOND + 2;
  localparam int S_REAL_SCALE = S_DIVIDE + DIVIDE_LATENCY;
  localparam int S_IMAG_SCALE = S_REAL_SCALE + 2;
  localparam int S_REAL_READ = S_REAL_SCALE - 2;
  localparam int S_IMAG_READ = S_IMAG_SCALE - 2;
  localparam int S_ROT_WRITE = S_PHASE_SCALE + 4;
  localparam int S_IMAGE_WRITE = S_IMAG_SCALE + 4;
  localparam int S_ROT_READ = S_ROT_WRITE - 5;
  localparam int S_ROT_DATA = S_ROT_READ + 2;
  localparam int S_IMAGE_WORD_READ = S_ROT_READ + 1;
  localparam int S_IMAGE_WORD_DATA = S_IMAGE_WORD_READ + 2;

  // RECIPROCAL STEP STAGES

  localparam int R_OWN_DATA = 2;
  localparam int R_COUNT_NORMALIZE = R_OWN_DATA + 1;
  localparam int R_COUNT_DIVIDE = R_COUNT_NORMALIZE + 2;
  localparam int R_FREQ_DIVIDE = R_COUNT_DIVIDE + DIVIDE_LATENCY;
  localparam int R_FREQ_NORMALIZE = R_FREQ_DIVIDE - 2;
  localparam int R_FREQ_SECOND = R_FREQ_NORMALIZE - 2;
  localparam int R_FREQ_FIRST = R_FREQ_SECOND - 2;
  localparam int R_TIME_DIVIDE = R_FREQ_DIVIDE + DIVIDE_LATENCY;
  localparam int R_TIME_NORMALIZE = R_TIME_DIVIDE - 2;
  localparam int R_TIME_SECOND = R_TIME_NORMALIZE - 2;
  localparam int R_TIME_FIRST = R_TIME_SECOND - 2;
  localparam int R_WRITE = R_TIME_DIVIDE + DIVIDE_LATENCY + 1;

  localparam int LAST_SOLVE = S_IMAGE_WRITE - 1;
  localparam int LAST_RECIP = R_WRITE - 1;

  // CONTROL STATE

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RECIP,
    STATE_SOLVE
  } state_t;

  state_t      state;
  logic [63:0] remaining;
  logic [4:0]  spacing_count;
  logic        spacing_done;
  logic        newest_slot;
  logic        final_issued;
  logic        final_slot;

  // One token chain for each step, so that every stage trigger is a flop.
  logic [LAST_SOLVE:0] solve_at;
  logic [LAST_RECIP:0] recip_at;
  logic [LAST_RECIP:0] stage_slot;

  // Per-user facts live in two slots, one for each user in flight.
  logic [5:0] slot_user [2];
  logic [1:0] slot_image;
  logic [1:0] slot_kept;
  logic [1:0] slot_hold_f;
  logic [1:0] slot_hold_t;

  // UNIT CLOCK

  // The solver's registers run from its start until the cycle after done.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = !rst_n || start || (state != STATE_IDLE) || done;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // USER ISSUE

  logic [63:0] lowest;
  logic [5:0]  lowest_user;
  logic [63:0] next_onehot;
  logic [5:0]  next_user;
  logic        next_image;
  logic        next_final;
  logic        next_valid;
  logic        issue;
  logic        recip_finished;
  logic        solve_finished;
  logic        reload;
  logic        remaining_load;
  logic        remaining_clk;

  // Lowest remaining user
  assign lowest = remaining & (~remaining + 64'd1);

  always_comb begin
    lowest_user = '0;
    for (int user = 0; user < 64; user++) begin
      if (lowest[user]) begin
        lowest_user = lowest_user | 6'(user);
      end
    end
  end

  // The next user is looked up in the two cycles before its issue. Issues
  // are at least SOLVE_SPACING cycles apart, and a reload of remaining
  // waits two cycles.
  always_ff @(posedge unit_clk) begin
    next_user <= lowest_user;
    next_valid <= (remaining != '0);
    next_final <= ((remaining & ~next_onehot) == '0);
  end

  assign next_onehot = 64'd1 << next_user;
  assign next_image = touched_image[next_user];
  assign issue = (state != STATE_IDLE) && next_valid && spacing_done;

  assign recip_finished = final_issued
                        ? (recip_at[R_WRITE - 1] && (stage_slot[R_WRITE - 1] == final_slot))
                        : (remaining == '0);
  assign solve_finished = final_issued
                        ? (solve_at[S_IMAGE_WRITE - 1] && (stage_slot[S_IMAGE_WRITE - 1] == final_slot))
                        : (remaining == '0);

  // Remaining users
  assign reload = ((state == STATE_IDLE) && start) || ((state == STATE_RECIP) && recip_finished);
  assign remaining_load = !rst_n || issue || reload;

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (remaining_load),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (reload) begin
      remaining <= touched_own;
    end else begin
      remaining <= remaining & ~next_onehot;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      spacing_count <= '0;
      spacing_done <= 1'b0;
      newest_slot <= 1'b0;
      final_issued <= 1'b0;
      final_slot <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (issue) begin
        spacing_count <= (state == STATE_RECIP) ? 5'(RECIP_SPACING - 1) : 5'(SOLVE_SPACING - 1);
        spacing_done <= 1'b0;
        newest_slot <= ~newest_slot;
        if (next_final) begin
          final_issued <= 1'b1;
          final_slot <= ~newest_slot;
        end
      end else if (spacing_count != '0) begin
        spacing_count <= spacing_count - 1'b1;
        spacing_done <= (spacing_count == 5'd1);
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= recip_step ? STATE_RECIP : STATE_SOLVE;
            final_issued <= 1'b0;
            spacing_count <= 5'd2;
            spacing_done <= 1'b0;
          end
        end
        STATE_RECIP: begin
          if (recip_finished) begin
            state <= STATE_SOLVE;
            final_issued <= 1'b0;
            spacing_count <= 5'd2;
            spacing_done <= 1'b0;
          end
        end
        STATE_SOLVE: begin
          if (solve_finished) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // STAGE TOKENS

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      solve_at <= '0;
      recip_at <= '0;
      stage_slot <= '0;
    end else begin
      solve_at <= {solve_at[LAST_SOLVE-1:0], issue && (state == STATE_SOLVE)};
      recip_at <= {recip_at[LAST_RECIP-1:0], issue && (state == STATE_RECIP)};
      stage_slot <= {stage_slot[LAST_RECIP-1:0], ~newest_slot};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      slot_user[~newest_slot] <= next_user;
      slot_image[~newest_slot] <= next_image;
    end
  end

  // OWN SUMS

  logic [13:0]        own_n;
  logic signed [22:0] own_k;
  logic [16:0]        own_s;
  logic signed [28:0] own_e;
  logic signed [37:0] wide_a;   // EK, or KK in the reciprocal step
  logic signed [31:0] wide_b;   // ES, or SS in the reciprocal step
  logic               own_load;
  logic               own_clk;

  assign own_load = solve_at[S_OWN_DATA] || recip_at[R_OWN_DATA];

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_load),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_n <= sum_rd_data[13:0];
    own_k <= sum_rd_data[36:14];
    own_s <= sum_rd_data[53:37];
    own_e <= sum_rd_data[133:105];
    if (recip_at[R_OWN_DATA]) begin
      wide_a <= {8'd0, sum_rd_data[83:54]};
      wide_b <= {11'd0, sum_rd_data[104:84]};
    end else begin
      wide_a <= sum_rd_data[171:134];
      wide_b <= sum_rd_data[203:172];
    end
  end

  // GENERAL MULTIPLIER

  // Differences of products are built in pairs. The first product of a pair
  // leaves its result plus the tree's bias, and the second takes that as its
  // addend row, so the add stage has two inputs only. Operands are loaded a
  // cycle ahead, and Df reaches its operand register from the shift stage.
  logic signed [53:0] mul_acc;
  logic [37:0]        mul_a;
  logic [23:0]        mul_b;
  logic               mul_negate;
  logic               mul_issue;
  logic [37:0]        mul_a_q;
  logic [23:0]        mul_b_q;
  logic               mul_negate_q;
  logic               add_two_bias;
  logic               add_e_bias;
  logic               add_acc;
  logic               mul_issue_q;
  logic               mul_valid;
  logic [53:0]        mul_bias;
  logic [53:0]        two_bias;
  logic [53:0]        e_bias;
  logic [53:0]        mul_addend;

  logic signed [15:0] delta_f;
  logic signed [15:0] delta_t;
  logic signed [15:0] delta_p;
  logic [15:0]        scale_result;

  logic load_s_e;
  logic load_k_e;
  logic load_es;
  logic load_ek;
  logic load_s_delta_f;
  logic load_k_delta_t;
  logic load_s_s;
  logic load_k_k;
  logic load_ss;
  logic load_kk;

  always_comb begin
    load_s_e = solve_at[S_FREQ_FIRST - 1];
    load_k_e = solve_at[S_TIME_FIRST - 1];
    load_es = solve_at[S_FREQ_SECOND - 1];
    load_ek = solve_at[S_TIME_SECOND - 1];
    load_s_delta_f = solve_at[S_PHASE_FIRST - 1];
    load_k_delta_t = solve_at[S_PHASE_SECOND - 1];
    load_s_s = recip_at[R_FREQ_FIRST - 1];
    load_k_k = recip_at[R_TIME_FIRST - 1];
    load_ss = recip_at[R_FREQ_SECOND - 1];
    load_kk = recip_at[R_TIME_SECOND - 1];

    // The first pair's operands come straight from the sums word.
    mul_a = ({38{load_s_e}} & {{9{sum_rd_data[133]}}, sum_rd_data[133:105]})
          | ({38{load_k_e}} & {{9{own_e[28]}}, own_e})
          | ({38{load_es | load_ss}} & {{6{wide_b[31]}}, wide_b})
          | ({38{load_ek | load_kk}} & wide_a)
          | ({38{load_s_delta_f | load_s_s}} & {21'd0, own_s})
          | ({38{load_k_delta_t | load_k_k}} & {{15{own_k[22]}}, own_k});

    mul_b = ({24{load_s_e}} & {7'd0, sum_rd_data[53:37]})
          | ({24{load_k_e | load_k_k}} & {own_k[22], own_k})
          | ({24{load_es | load_ek | load_ss | load_kk}} & {10'd0, own_n})
          | ({24{load_s_delta_f}} & {{8{scale_result[15]}}, scale_result})
          | ({24{load_k_delta_t}} & {{8{delta_t[15]}}, delta_t})
          | ({24{load_s_s}} & {7'd0, own_s});

    mul_negate = load_s_e | load_k_e | load_s_delta_f | load_k_delta_t | load_s_s | load_k_k;
    mul_issue = mul_negate | load_es | load_ek | load_ss | load_kk;
  end

  // Operand registers
  always_ff @(posedge unit_clk) begin
    mul_a_q <= mul_a;
    mul_b_q <= mul_b;
    mul_negate_q <= mul_negate;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      add_two_bias <= 1'b0;
      add_e_bias <= 1'b0;
      add_acc <= 1'b0;
      mul_issue_q <= 1'b0;
      mul_valid <= 1'b0;
    end else begin
      add_two_bias <= load_s_e | load_k_e | load_s_s | load_k_k;
      add_e_bias <= load_s_delta_f;
      add_acc <= load_es | load_ek | load_k_delta_t | load_ss | load_kk;
      mul_issue_q <= mul_issue;
      mul_valid <= mul_issue_q;
    end
  end

  assign two_bias = 54'(mul_bias << 1);

  // E plus twice the bias needs no adder, because twice the bias has no
  // bits below 39.
  assign e_bias = {two_bias[53:29] - {24'd0, own_e[28]}, own_e};

  assign mul_addend = ({54{add_two_bias}} & two_bias)
                    | ({54{add_e_bias}} & e_bias)
                    | ({54{add_acc}} & mul_acc);

  logic [53:0] mul_tree_sum;
  logic [53:0] mul_tree_carry;

  solver_booth_tree #(
    .A_WIDTH (38),
    .B_WIDTH (24),
    .P_WIDTH (54)
  ) u_mul_tree (
    .multiplicand (mul_a_q),
    .multiplier   (mul_b_q),
    .negate       (mul_negate_q),
    .addend       (mul_addend),
    .bias         (mul_bias),
    .sum          (mul_tree_sum),
    .carry        (mul_tree_carry)
  );

  logic [53:0] mul_sum_q;
  logic [53:0] mul_carry_q;

  always_ff @(posedge unit_clk) begin
    mul_sum_q <= mul_tree_sum;
    mul_carry_q <= mul_tree_carry;
  end

  // Add stage
  logic mul_acc_clk;

  clock_gate u_mul_acc_gate (
    .clk         (clk),
    .enable      (mul_valid),
    .test_enable (scan_en),
    .gated_clk   (mul_acc_clk)
  );

  always_ff @(posedge mul_acc_clk) begin
    mul_acc <= mul_sum_q + mul_carry_q;
  end

  // RECIPROCAL MULTIPLIER

  // Every product by a reciprocal is followed by its shift and saturation to
  // 16 bits, so the unit is three stages and writes its destination itself.
  logic [14:0] recip_f;
  logic [5:0]  exp_f;
  logic [14:0] recip_t;
  logic [5:0]  exp_t;
  logic [14:0] recip_n;
  logic [5:0]  exp_n;
  logic [5:0]  image_shift;
  logic [14:0] divide_quotient;

  logic sel_scale_f;
  logic sel_scale_t;
  logic sel_scale_p;
  logic sel_scale_real;
  logic sel_scale_imag;
  logic image_kept_now;

  logic [53:0] scale_a;
  logic [15:0] scale_b;
  logic [5:0]  scale_shift;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sel_scale_f <= 1'b0;
      sel_scale_t <= 1'b0;
      sel_scale_p <= 1'b0;
      sel_scale_real <= 1'b0;
      sel_scale_imag <= 1'b0;
      image_kept_now <= 1'b0;
    end else begin
      sel_scale_f <= solve_at[S_FREQ_SCALE - 1];
      sel_scale_t <= solve_at[S_TIME_SCALE - 1];
      sel_scale_p <= solve_at[S_PHASE_SCALE - 1];
      sel_scale_real <= solve_at[S_REAL_SCALE - 1];
      sel_scale_imag <= solve_at[S_IMAG_SCALE - 1];
      if (solve_at[S_REAL_SCALE - 1]) begin
        image_kept_now <= slot_kept[stage_slot[S_REAL_SCALE - 1]];
      end
    end
  end

  always_comb begin
    scale_a = ({54{sel_scale_f | sel_scale_t | sel_scale_p}} & mul_acc)
            | ({54{sel_scale_real}} & {{6{sum_rd_data[61]}}, sum_rd_data[61:14]})
            | ({54{sel_scale_imag}} & {{6{sum_rd_data[109]}}, sum_rd_data[109:62]});

    scale_b = ({16{sel_scale_f}} & {1'b0, recip_f})
            | ({16{sel_scale_t}} & {1'b0, recip_t})
            | ({16{sel_scale_p}} & {1'b0, recip_n})
            | ({16{(sel_scale_real | sel_scale_imag) & ~image_kept_now}} & {1'b0, divide_quotient});

    scale_shift = ({6{sel_scale_f}} & (6'd29 + exp_f))
                | ({6{sel_scale_t}} & (6'd29 + exp_t))
                | ({6{sel_scale_p}} & (6'd29 + exp_n))
                | ({6{sel_scale_real | sel_scale_imag}} & image_shift);
  end

  logic [67:0] scale_tree_sum;
  logic [67:0] scale_tree_carry;
  logic [67:0] scale_bias;

  solver_booth_tree #(
    .A_WIDTH (54),
    .B_WIDTH (16),
    .P_WIDTH (68)
  ) u_scale_tree (
    .multiplicand (scale_a),
    .multiplier   (scale_b),
    .negate       (1'b0),
    .addend       (scale_bias),
    .bias         (scale_bias),
    .sum          (scale_tree_sum),
    .carry        (scale_tree_carry)
  );

  logic [67:0]        scale_sum_q;
  logic [67:0]        scale_carry_q;
  logic [5:0]         scale_shift_q;
  logic [4:0]         scale_target_q;
  logic signed [67:0] scale_product;
  logic [5:0]         scale_product_shift;
  logic [4:0]         scale_product_target;

  // Tree and add stages
  always_ff @(posedge unit_clk) begin
    scale_sum_q <= scale_tree_sum;
    scale_carry_q <= scale_tree_carry;
    scale_shift_q <= scale_shift;
    scale_product <= scale_sum_q + scale_carry_q;
    scale_product_shift <= scale_shift_q;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      scale_target_q <= '0;
      scale_product_target <= '0;
    end else begin
      scale_target_q <= {sel_scale_imag, sel_scale_real, sel_scale_p, sel_scale_t, sel_scale_f};
      scale_product_target <= scale_target_q;
    end
  end

  // Shift and saturation
  logic signed [67:0] scale_shifted;
  logic               scale_overflow;

  assign scale_shifted = scale_product >>> scale_product_shift;
  assign scale_overflow = !((&scale_shifted[67:15]) || !(|scale_shifted[67:15]));
  assign scale_result = scale_overflow ? {scale_shifted[67], {15{~scale_shifted[67]}}} : scale_shifted[15:0];

  logic signed [15:0] step_real;
  logic signed [15:0] step_imag;

  // Destination registers, each on its own clock
  logic [4:0] target_clk;

  for (genvar target = 0; target < 5; target++) begin : g_target
    clock_gate u_target_gate (
      .clk         (clk),
      .enable      (scale_product_target[target]),
      .test_enable (scan_en),
      .gated_clk   (target_clk[target])
    );
  end

  always_ff @(posedge target_clk[0]) begin
    delta_f <= scale_result;
  end

  always_ff @(posedge target_clk[1]) begin
    delta_t <= scale_result;
  end

  always_ff @(posedge target_clk[2]) begin
    delta_p <= scale_result;
  end

  always_ff @(posedge target_clk[3]) begin
    step_real <= scale_result;
  end

  always_ff @(posedge target_clk[4]) begin
    step_imag <= scale_result;
  end

  // NORMALIZER

  // The 48-bit denominator is shifted left until its leading one is at bit
  // 47, whole bytes in the first stage and the last 0 to 7 bits in the
  // second. The mantissa is then bits 47:33 and the exponent 33 - zeros.
  logic        sel_normalize_n;
  logic        sel_normalize_acc;
  logic        sel_normalize_p;
  logic [47:0] normalize_in;
  logic [2:0]  byte_zeros;
  logic [21:0] coarse;
  logic [21:0] normalize_coarse;
  logic [2:0]  normalize_bytes;
  logic [2:0]  bit_zeros;
  logic [14:0] fine;
  logic [14:0] normalize_mant;
  logic [5:0]  normalize_count;
  logic        normalize_zero;
  logic [5:0]  normalize_exp;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sel_normalize_n <= 1'b0;
      sel_normalize_acc <= 1'b0;
      sel_normalize_p <= 1'b0;
    end else begin
      sel_normalize_n <= recip_at[R_COUNT_NORMALIZE - 1];
      sel_normalize_acc <= recip_at[R_FREQ_NORMALIZE - 1] | recip_at[R_TIME_NORMALIZE - 1];
      sel_normalize_p <= solve_at[S_IMAGE_DATA - 1] & slot_image[stage_slot[S_IMAGE_DATA - 1]];
    end
  end

  // A difference of products at or below zero counts as zero.
  always_comb begin
    normalize_in = ({48{sel_normalize_n}} & {34'd0, own_n})
                 | ({48{sel_normalize_acc & ~mul_acc[53]}} & mul_acc[47:0])
                 | ({48{sel_normalize_p}} & sum_rd_data[157:110]);

    byte_zeros = 3'd6;
    for (int group = 0; group < 6; group++) begin
      if (normalize_in[8 * group +: 8] != 8'd0) begin
        byte_zeros = 3'(5 - group);
      end
    end

    case (byte_zeros)
      3'd0: coarse = normalize_in[47:26];
      3'd1: coarse = normalize_in[39:18];
      3'd2: coarse = normalize_in[31:10];
      3'd3: coarse = normalize_in[23:2];
      3'd4: coarse = {normalize_in[15:0], 6'd0};
      3'd5: coarse = {normalize_in[7:0], 14'd0};
      default: coarse = '0;
    endcase
  end

  // Last bits of the shift
  always_comb begin
    bit_zeros = 3'd0;
    for (int bit_index = 14; bit_index < 22; bit_index++) begin
      if (normalize_coarse[bit_index]) begin
        bit_zeros = 3'(21 - bit_index);
      end
    end
    fine = 15'(normalize_coarse >> (3'd7 - bit_zeros));
  end

  always_ff @(posedge unit_clk) begin
    normalize_coarse <= coarse;
    normalize_bytes <= byte_zeros;
    normalize_mant <= fine;
    normalize_count <= {normalize_bytes, bit_zeros};
    normalize_zero <= (normalize_bytes == 3'd6);
  end

  assign normalize_exp = normalize_zero ? 6'd0 : 6'd33 - normalize_count;

  // DIVIDER

  logic divide_start;
  logic divide_overflow;

  assign divide_start = solve_at[S_DIVIDE]
                      | recip_at[R_COUNT_DIVIDE]
                      | recip_at[R_FREQ_DIVIDE]
                      | recip_at[R_TIME_DIVIDE];

  div_radix4 #(
    .NUM_WIDTH (29),
    .DEN_WIDTH (15),
    .QUO_WIDTH (15)
  ) u_divider (
    .clk         (clk),
    .unit_clk    (unit_clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (29'h1FFF_FFFF),
    .denominator (normalize_mant),
    .busy        (),
    .done        (),
    .overflow    (divide_overflow),
    .quotient    (divide_quotient),
    .remainder   ()
  );

  // Only a zero denominator overflows, since a mantissa is at least 2^14.
  logic [14:0] recip_result;

  assign recip_result = divide_overflow ? 15'd0 : divide_quotient;

  // RECIPROCALS AND FLAGS

  // Reciprocal word fields, grouped by the steps that write them
  logic freq_time_load;
  logic count_freq_load;
  logic freq_time_clk;
  logic count_freq_clk;
  logic recip_t_clk;

  assign freq_time_load = solve_at[S_RECIP_DATA] || recip_at[R_TIME_DIVIDE];
  assign count_freq_load = solve_at[S_RECIP_DATA] || recip_at[R_FREQ_DIVIDE];

  clock_gate u_freq_time_gate (
    .clk         (clk),
    .enable      (freq_time_load),
    .test_enable (scan_en),
    .gated_clk   (freq_time_clk)
  );

  clock_gate u_count_freq_gate (
    .clk         (clk),
    .enable      (count_freq_load),
    .test_enable (scan_en),
    .gated_clk   (count_freq_clk)
  );

  clock_gate u_recip_t_gate (
    .clk         (clk),
    .enable      (solve_at[S_RECIP_DATA]),
    .test_enable (scan_en),
    .gated_clk   (recip_t_clk)
  );

  always_ff @(posedge freq_time_clk) begin
    if (recip_at[R_TIME_DIVIDE]) begin
      recip_f <= recip_result;
      exp_t <= normalize_exp;
    end else begin
      recip_f <= corr_rdata[14:0];
      exp_t <= corr_rdata[41:36];
    end
  end

  always_ff @(posedge count_freq_clk) begin
    if (recip_at[R_FREQ_DIVIDE]) begin
      recip_n <= recip_result;
      exp_f <= normalize_exp;
    end else begin
      recip_n <= corr_rdata[56:42];
      exp_f <= corr_rdata[20:15];
    end
  end

  always_ff @(posedge recip_t_clk) begin
    recip_t <= corr_rdata[35:21];
  end

  always_ff @(posedge unit_clk) begin
    if (solve_at[S_RECIP_DATA]) begin
      exp_n <= corr_rdata[62:57];
    end
    if (recip_at[R_COUNT_DIVIDE]) begin
      exp_n <= normalize_exp;
    end
    if (solve_at[S_DIVIDE]) begin
      image_shift <= 6'd47 - normalize_count;
      slot_kept[stage_slot[S_DIVIDE]] <= ~slot_image[stage_slot[S_DIVIDE]] | normalize_zero;
    end
    if (solve_at[S_RECIP_DATA + 1]) begin
      slot_hold_f[stage_slot[S_RECIP_DATA + 1]] <= (recip_f == 15'd0);
      slot_hold_t[stage_slot[S_RECIP_DATA + 1]] <= (recip_t == 15'd0);
    end
  end

  // CORRECTIONS WORDS

  logic [15:0]        phi;
  logic [15:0]        tau;
  logic [15:0]        freq;
  logic signed [15:0] coef_real;
  logic signed [15:0] coef_imag;
  logic [15:0]        new_phi;
  logic [15:0]        new_freq;
  logic [15:0]        new_coef_real;

  logic rotation_clk;
  logic coef_clk;

  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (solve_at[S_ROT_DATA]),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (solve_at[S_IMAGE_WORD_DATA]),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge rotation_clk) begin
    phi <= corr_rdata[15:0];
    tau <= corr_rdata[31:16];
    freq <= corr_rdata[47:32];
  end

  always_ff @(posedge coef_clk) begin
    coef_real <= corr_rdata[15:0];
    coef_imag <= corr_rdata[31:16];
  end

  function automatic logic [15:0] add_saturated(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] total;
    total = {left[15], left} + {right[15], right};
    if (total[16] != total[15]) begin
      return {total[16], {15{~total[16]}}};
    end
    return total[15:0];
  endfunction

  logic [15:0] phi_next;
  logic [15:0] tau_next;
  logic [15:0] freq_next;
  logic [5:0]  rot_flags;
  logic        rot_slot;

  // New rotation word
  assign rot_slot = stage_slot[S_ROT_WRITE - 1];
  assign phi_next = phi + delta_p;
  assign tau_next = tau + delta_t;
  assign freq_next = freq + delta_f;
  assign rot_flags = {3'b000, slot_kept[rot_slot], slot_hold_t[rot_slot], slot_hold_f[rot_slot]};

  logic new_rotation_clk;
  logic new_coef_clk;

  clock_gate u_new_rotation_gate (
    .clk         (clk),
    .enable      (solve_at[S_ROT_WRITE - 1]),
    .test_enable (scan_en),
    .gated_clk   (new_rotation_clk)
  );

  clock_gate u_new_coef_gate (
    .clk         (clk),
    .enable      (solve_at[S_REAL_SCALE + 3]),
    .test_enable (scan_en),
    .gated_clk   (new_coef_clk)
  );

  always_ff @(posedge new_rotation_clk) begin
    new_phi <= phi_next;
    new_freq <= freq_next;
  end

  always_ff @(posedge new_coef_clk) begin
    new_coef_real <= add_saturated(coef_real, step_real);
  end

  // MEMORY REQUESTS

  logic [5:0] recip_read_user;
  logic [5:0] image_sums_user;
  logic [5:0] real_read_user;
  logic [5:0] imag_read_user;
  logic [5:0] rot_read_user;
  logic [5:0] image_read_user;
  logic [5:0] rot_write_user;
  logic [5:0] image_write_user;
  logic [5:0] recip_write_user;

  assign recip_read_user = slot_user[stage_slot[S_RECIP_READ - 1]];
  assign image_sums_user = slot_user[stage_slot[S_IMAGE_READ - 1]];
  assign real_read_user = slot_user[stage_slot[S_REAL_READ - 1]];
  assign imag_read_user = slot_user[stage_slot[S_IMAG_READ - 1]];
  assign rot_read_user = slot_user[stage_slot[S_ROT_READ - 1]];
  assign image_read_user = slot_user[stage_slot[S_IMAGE_WORD_READ - 1]];
  assign rot_write_user = slot_user[rot_slot];
  assign image_write_user = slot_user[stage_slot[S_IMAGE_WRITE - 1]];
  assign recip_write_user = slot_user[stage_slot[R_WRITE - 1]];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sum_rd_en <= 1'b0;
      sum_rd_set <= 1'b0;
      sum_rd_user <= '0;
      corr_en <= 1'b0;
      corr_we <= 1'b0;
      corr_addr <= '0;
    end else begin
      // Sums reads
      sum_rd_en <= issue
                 | (solve_at[S_IMAGE_READ - 1] & slot_image[stage_slot[S_IMAGE_READ - 1]])
                 | (solve_at[S_REAL_READ - 1] & slot_image[stage_slot[S_REAL_READ - 1]])
                 | (solve_at[S_IMAG_READ - 1] & slot_image[stage_slot[S_IMAG_READ - 1]]);
      if (issue) begin
        sum_rd_set <= 1'b0;
        sum_rd_user <= next_user;
      end else if (solve_at[S_IMAGE_READ - 1]) begin
        sum_rd_set <= 1'b1;
        sum_rd_user <= image_sums_user;
      end else if (solve_at[S_REAL_READ - 1]) begin
        sum_rd_set <= 1'b1;
        sum_rd_user <= real_read_user;
      end else if (solve_at[S_IMAG_READ - 1]) begin
        sum_rd_set <= 1'b1;
        sum_rd_user <= imag_read_user;
      end

      // Corrections reads and writes
      corr_en <= solve_at[S_RECIP_READ - 1] | solve_at[S_ROT_READ - 1] | solve_at[S_IMAGE_WORD_READ - 1]
               | solve_at[S_ROT_WRITE - 1] | solve_at[S_IMAGE_WRITE - 1] | recip_at[R_WRITE - 1];
      corr_we <= solve_at[S_ROT_WRITE - 1] | solve_at[S_IMAGE_WRITE - 1] | recip_at[R_WRITE - 1];
      if (solve_at[S_RECIP_READ - 1]) begin
        corr_addr <= {2'b11, recip_read_user};
      end else if (solve_at[S_ROT_READ - 1]) begin
        corr_addr <= {2'b00, rot_read_user};
      end else if (solve_at[S_IMAGE_WORD_READ - 1]) begin
        corr_addr <= {2'b01, image_read_user};
      end else if (solve_at[S_ROT_WRITE - 1]) begin
        corr_addr <= {2'b00, rot_write_user};
      end else if (solve_at[S_IMAGE_WRITE - 1]) begin
        corr_addr <= {2'b01, image_write_user};
      end else if (recip_at[R_WRITE - 1]) begin
        corr_addr <= {2'b11, recip_write_user};
      end
    end
  end

  // Write data
  logic write_load;
  logic write_clk;

  assign write_load = solve_at[S_ROT_WRITE - 1] || solve_at[S_IMAGE_WRITE - 1] || recip_at[R_WRITE - 1];

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (solve_at[S_ROT_WRITE - 1]) begin
      corr_wdata <= {10'd0, rot_flags, freq_next, tau_next, phi_next};
    end else if (solve_at[S_IMAGE_WRITE - 1]) begin
      corr_wdata <= {new_freq, new_phi, add_saturated(coef_imag, step_imag), new_coef_real};
    end else begin
      corr_wdata <= {1'b0, exp_n, recip_n, exp_t, recip_result, exp_f, recip_f};
    end
  end

endmodule
