// Slice report builder: header, then four beats for each own-touched user.
module slice_report (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         rpt_ready,
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,

  input  logic [63:0]  touched_own,
  input  logic         report_results,
  input  logic         report_missed,
  input  logic [15:0]  results_slot,
  input  logic [15:0]  missed_slot,
  input  logic [15:0]  report_drops,
  input  logic         report_tag_error,
  output logic         begin_results,
  output logic         begin_missed,
  output logic         end_results,

  output logic         rep_en,
  output logic [7:0]   rep_addr,
  input  logic [63:0]  rep_rdata,
  output logic         sum_rd_en,
  output logic [5:0]   sum_rd_user,
  input  logic [255:0] sum_rd_data
);

  localparam logic [7:0] HEADER_MARK = 8'hA5;
  localparam logic [1:0] IMAGE_PAGE = 2'd1;   // image words 64 to 127

  typedef enum logic [1:0] {
    REPORT_IDLE,
    REPORT_COUNT,
    REPORT_SEND,
    REPORT_FETCH
  } report_state_t;

  typedef enum logic [1:0] {
    BEAT_A,
    BEAT_B,
    BEAT_ERR,
    BEAT_REF
  } beat_t;

  function automatic logic [63:0] header(input logic tag_flag, input logic missed_flag, input logic [15:0] slot,
                                         input logic [7:0] users, input logic [15:0] drops);
    header = {HEADER_MARK, 3'd0, tag_flag, missed_flag, 3'd0, slot, users, 8'd0, drops};
  endfunction

  // BUILDER CLOCK
  // The builder runs from a report request until its last beat has been taken. The user scan and count
  // follow the user vector by a cycle, and the vector changes only in states that stay open for that cycle.
  report_state_t state;
  logic          next_valid;
  logic          builder_active;
  logic          builder_clk;

  assign builder_active = !rst_n || (state != REPORT_IDLE) || report_results || report_missed || next_valid || rpt_valid || end_results;

  clock_gate u_builder_gate (
    .clk         (clk),
    .enable      (builder_active),
    .test_enable (scan_en),
    .gated_clk   (builder_clk)
  );

  // OUTPUT STAGE
  // rpt_ready enables the port registers directly, because a source that only saw a registered ready could
  // not hold a beat until it is taken. The builder fills the next beat register one cycle after it empties.
  logic [63:0] next_data;
  logic        next_last;
  logic        next_results;   // beat belongs to a results report
  logic        rpt_results;
  logic        advance;
  logic        load;

  assign advance = !rpt_valid || rpt_ready;

  always_ff @(posedge builder_clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= 64'd0;
      rpt_last <= 1'b0;
      rpt_results <= 1'b0;
      next_valid <= 1'b0;
      end_results <= 1'b0;
    end
    else begin
      if (advance) begin
        rpt_valid <= next_valid;
      end
      if (advance && next_valid) begin
        rpt_data <= next_data;
        rpt_last <= next_last;
        rpt_results <= next_results;
      end
      if (load) begin
        next_valid <= 1'b1;
      end
      else if (advance) begin
        next_valid <= 1'b0;
      end
      end_results <= rpt_valid && rpt_ready && rpt_last && rpt_results;
    end
  end

  // USER SCAN
  // The lowest waiting user is registered. A user is taken at most once in five cycles, so it is never stale.
  logic [63:0] users;
  logic        users_left;
  logic [5:0]  next_user;

  always_ff @(posedge builder_clk) begin
    next_user <= 6'd0;
    for (int user = 63; user >= 0; user--) begin
      if (users[user]) begin
        next_user <= 6'(user);
      end
    end
  end

  assign users_left = |users;

  // USER COUNT
  logic [7:0][3:0] byte_counts;
  logic [7:0]      user_count;

  function automatic logic [3:0] count_ones(input logic [7:0] value);
    count_ones = 4'd0;
    for (int index = 0; index < 8; index++) begin
      count_ones = count_ones + {3'd0, value[index]};
    end
  endfunction

  always_ff @(posedge builder_clk) begin
    for (int part = 0; part < 8; part++) begin
      byte_counts[part] <= count_ones(users[8*part +: 8]);
    end
  end

  always_comb begin
    user_count = 8'd0;
    for (int part = 0; part < 8; part++) begin
      user_count = user_count + {4'd0, byte_counts[part]};
    end
  end

  // STAGED WORDS
  beat_t         beat;
  logic [1:0]    step;
  logic [5:0]    user;
  logic [50:0]   rotation;         // flags, f, tau, phi
  logic [31:0]   coefficient;
  logic [13:0]   bin_count;
  logic [47:0]   error_power;
  logic [47:0]   reference_power;

  logic          words_clk;
  logic          coefficient_clk;

  clock_gate u_words_gate (
    .clk         (clk),
    .enable      ((state == REPORT_FETCH) && (step == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      ((state == REPORT_FETCH) && (step == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge words_clk) begin
    rotation <= rep_rdata[50:0];
    bin_count <= sum_rd_data[13:0];
    error_power <= sum_rd_data[61:14];
    reference_power <= sum_rd_data[109:62];
  end

  always_ff @(posedge coefficient_clk) begin
    coefficient <= rep_rdata[31:0];
  end

  // SEQUENCE
  assign begin_results = (state == REPORT_COUNT) && (step == 2'd1) && !next_valid;
  assign begin_missed = (state == REPORT_IDLE) && !report_results && report_missed && !next_valid;
  assign load = begin_results || begin_missed || ((state == REPORT_SEND) && !next_valid);

  // NEXT BEAT
  // The beat register has no reset and keeps its value through reset, so its gate stays shut then.
  logic        next_data_clk;
  logic [63:0] next_beat;

  always_comb begin
    case (state)
      REPORT_IDLE: begin
        next_beat = header(report_tag_error, 1'b1, missed_slot, 8'd0, report_drops);
      end
      REPORT_COUNT: begin
        next_beat = header(report_tag_error, 1'b0, results_slot, user_count, report_drops);
      end
      default: begin
        case (beat)
          BEAT_A: begin
            next_beat = {user, 2'd0, 4'd0, 1'b0, rotation[50:48], bin_count, 2'd0, coefficient};
          end
          BEAT_B: begin
            next_beat = {rotation[31:16], rotation[47:32], rotation[15:0], 16'd0};
          end
          BEAT_ERR: begin
            next_beat = {16'd0, error_power};
          end
          default: begin
            next_beat = {16'd0, reference_power};
          end
        endcase
      end
    endcase
  end

  clock_gate u_next_data_gate (
    .clk         (clk),
    .enable      (rst_n && load),
    .test_enable (scan_en),
    .gated_clk   (next_data_clk)
  );

  always_ff @(posedge next_data_clk) begin
    next_data <= next_beat;
  end

  always_ff @(posedge builder_clk) begin
    if (!rst_n) begin
      state <= REPORT_IDLE;
      beat <= BEAT_A;
      step <= 2'd0;
      user <= 6'd0;
      users <= 64'd0;
      rep_en <= 1'b0;
      rep_addr <= 8'd0;
      sum_rd_en <= 1'b0;
      sum_rd_user <= 6'd0;
      next_last <= 1'b0;
      next_results <= 1'b0;
    end
    else begin
      rep_en <= 1'b0;
      sum_rd_en <= 1'b0;

      case (state)
        REPORT_IDLE: begin
          if (report_results) begin
            state <= REPORT_COUNT;
            step <= 2'd0;
            users <= touched_own;
          end
          else if (begin_missed) begin
            next_last <= 1'b1;
            next_results <= 1'b0;
          end
        end

        REPORT_COUNT: begin
          if (step == 2'd0) begin
            step <= 2'd1;
          end
          else if (begin_results) begin
            next_last <= !users_left;
            next_results <= 1'b1;
            if (users_left) begin
              state <= REPORT_FETCH;
              step <= 2'd0;
              user <= next_user;
              users[next_user] <= 1'b0;
              rep_en <= 1'b1;
              rep_addr <= {2'd0, next_user};
              sum_rd_en <= 1'b1;
              sum_rd_user <= next_user;
            end
            else begin
              state <= REPORT_IDLE;
            end
          end
        end

        // Requests go out in steps 0 and 1, and each word arrives two cycles after its request.
        REPORT_FETCH: begin
          step <= step + 2'd1;
          if (step == 2'd0) begin
            rep_en <= 1'b1;
            rep_addr <= {IMAGE_PAGE, user};
          end
          if (step == 2'd3) begin
            state <= REPORT_SEND;
            beat <= BEAT_A;
          end
        end

        default: begin
          if (!next_valid) begin
            next_last <= 1'b0;
            case (beat)
              BEAT_A: begin
                beat <= BEAT_B;
              end
              BEAT_B: begin
                beat <= BEAT_ERR;
              end
              BEAT_ERR: begin
                beat <= BEAT_REF;
              end
              default: begin
                next_last <= !users_left;
                if (users_left) begin
                  state <= REPORT_FETCH;
                  step <= 2'd0;
                  user <= next_user;
                  users[next_user] <= 1'b0;
                  rep_en <= 1'b1;
                  rep_addr <= {2'd0, next_user};
                  sum_rd_en <= 1'b1;
                  sum_rd_user <= next_user;
                end
                else begin
                  state <= REPORT_IDLE;
                end
              end
            endcase
          end
        end
      endcase
    end
  end

endmodule
