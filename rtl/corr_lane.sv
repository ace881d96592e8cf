// Correction lane: equalization, rotation, image removal, slicing and sum products.
module corr_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic         evm_pass,
  output logic         bin_rd_en,
  output logic [3:0]   bin_rd_symbol,
  output logic [7:0]   bin_rd_word,
  input  logic [127:0] bin_word,
  input  logic [127:0] bin_mirror,
  output logic         map_rd_en,
  output logic [7:0]   map_rd_addr,
  input  logic [31:0]  map_rd_data,
  output logic         corr_rd_en,
  output logic [7:0]   corr_rd_addr,
  input  logic [63:0]  corr_rd_data,
  output logic         fl_valid,
  output logic         fl_set,
  output logic [5:0]   fl_user,
  output logic [255:0] fl_data,
  output logic         lane_done
);

  localparam int SYMBOL_COUNT = (14 - INDEX + LANES - 1) / LANES;
  localparam int LAST_SYMBOL = INDEX + LANES * (SYMBOL_COUNT - 1);

  // Pass cycle t is 0 in the cycle after pass_start. The frame of resource
  // block q of a symbol starts at t = INDEX + 3 + 612k + 12q, its first bin
  // is read at t = INDEX + 12 + 612k + 12q and equalized three cycles later,
  // so every slot of the lane (t mod 4 and t mod 3 equal to INDEX) keeps its
  // place in the frame.
  localparam logic [4:0] FETCH_START = 5'(INDEX + 1);
  localparam logic [4:0] READ_START = 5'(INDEX + 10);
  localparam logic [4:0] BIN_START = 5'(INDEX + 14);

  localparam logic [1:0] ITEM_MIRROR_WEIGHT = 2'd0;
  localparam logic [1:0] ITEM_ROTATION = 2'd1;
  localparam logic [1:0] ITEM_IMAGE = 2'd2;
  localparam logic [1:0] ITEM_OWN_WEIGHT = 2'd3;

  // LANE CLOCK
  // The lane runs from pass_start until lane_done, which rises only after
  // the last flush has left, and stops through the solves and the capture.

  logic lane_enable;
  logic lane_clk;

  assign lane_enable = !rst_n || pass_start || !lane_done;

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // PASS TIMING

  logic [4:0] pass_cycle;    // t, held at 31
  logic [3:0] phase;         // (t - INDEX - 3) mod 12
  logic       evm;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      pass_cycle <= 5'd31;
      phase <= 4'd0;
    end else if (pass_start) begin
      pass_cycle <= 5'd0;
      phase <= 4'(9 - INDEX);
    end else begin
      if (pass_cycle != 5'd31) begin
        pass_cycle <= pass_cycle + 5'd1;
      end
      phase <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
    end
  end

  // Held until the next pass start, so that an early fall of evm_pass
  // cannot change the set of the last flush.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      evm <= 1'b0;
    end else if (pass_start) begin
      evm <= evm_pass;
    end else if (evm_pass) begin
      evm <= 1'b1;
    end
  end

  // FETCH ORDER
  // These counters run one cycle ahead, because the requests leave from
  // registers. A frame reads the own and mirror map entries in its slots 0
  // and 3, and the corrections words W[50-q], the own rotation word, the
  // mirror owner's image word and W[q] in its slots 0, 3, 6 and 9.

  logic       fetch_active;
  logic       fetch_step;
  logic [5:0] fetch_block;     // q
  logic [4:0] fetch_group;     // q div 3
  logic [1:0] fetch_entry;     // q mod 3
  logic [3:0] fetch_symbol;
  logic [7:0] fetch_base;      // 17 * symbol
  logic       fetch_clk;

  assign fetch_step = fetch_active && phase == 4'd10;

  always_ff @(posedge lane_clk) begin
    if (!rst_n || pass_start) begin
      fetch_active <= 1'b0;
    end else if (pass_cycle == FETCH_START) begin
      fetch_active <= 1'b1;
    end else if (fetch_step && fetch_block == 6'd50 && fetch_symbol == 4'(LAST_SYMBOL)) begin
      fetch_active <= 1'b0;
    end
  end

  clock_gate u_fetch_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || pass_start || fetch_step),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n || pass_start) begin
      fetch_block <= 6'd0;
      fetch_group <= 5'd0;
      fetch_entry <= 2'd0;
      fetch_symbol <= 4'(INDEX);
      fetch_base <= 8'(17 * INDEX);
    end else if (fetch_block == 6'd50) begin
      fetch_block <= 6'd0;
      fetch_group <= 5'd0;
      fetch_entry <= 2'd0;
      fetch_symbol <= fetch_symbol + 4'(LANES);
      fetch_base <= fetch_base + 8'(17 * LANES);
    end else begin
      fetch_block <= fetch_block + 6'd1;
      if (fetch_entry == 2'd2) begin
        fetch_entry <= 2'd0;
        fetch_group <= fetch_group + 5'd1;
      end else begin
        fetch_entry <= fetch_entry + 2'd1;
      end
    end
  end

  // MAP READS

  logic       map_request_mirror;
  logic [1:0] map_request_entry;
  logic       map_wait_valid;
  logic       map_wait_mirror;
  logic [1:0] map_wait_entry;
  logic       map_data_valid;
  logic       map_data_mirror;
  logic [1:0] map_data_entry;
  logic [8:0] map_field;       // kind, user
  logic       map_request;
  logic       map_request_clk;

  assign map_request = fetch_active && (phase == 4'd11 || phase == 4'd2);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      map_rd_en <= 1'b0;
    end else begin
      map_rd_en <= map_request;
    end
  end

  clock_gate u_map_request_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || map_request),
    .test_enable (scan_en),
    .gated_clk   (map_request_clk)
  );

  always_ff @(posedge map_request_clk) begin
    if (!rst_n) begin
      map_rd_addr <= 8'd0;
      map_request_mirror <= 1'b0;
      map_request_entry <= 2'd0;
    end else if (phase == 4'd11) begin
      map_rd_addr <= fetch_base + {3'd0, fetch_group};
      map_request_mirror <= 1'b0;
      map_request_entry <= fetch_entry;
    end else begin
      map_rd_addr <= fetch_base + {3'd0, 5'd16 - fetch_group};
      map_request_mirror <= 1'b1;
      map_request_entry <= 2'd2 - fetch_entry;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      map_wait_valid <= 1'b0;
      map_data_valid <= 1'b0;
    end else begin
      map_wait_valid <= map_rd_en;
      map_data_valid <= map_wait_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    map_wait_mirror <= map_request_mirror;
    map_wait_entry <= map_request_entry;
    map_data_mirror <= map_wait_mirror;
    map_data_entry <= map_wait_entry;
  end

  always_comb begin
    case (map_data_entry)
      2'd0: map_field = 9'(map_rd_data);
      2'd1: map_field = 9'(map_rd_data >> 10);
      default: map_field = 9'(map_rd_data >> 20);
    endcase
  end

  // CORRECTIONS READS
  // The rotation and image words follow their map entries by one slot.

  logic [1:0] corr_request_item;
  logic       corr_wait_valid;
  logic [1:0] corr_wait_item;
  logic       corr_data_valid;
  logic [1:0] corr_data_item;
  logic       corr_request;
  logic       corr_request_clk;

  assign corr_request = map_data_valid || (fetch_active && (phase == 4'd11 || phase == 4'd8));

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      corr_rd_en <= 1'b0;
    end else begin
      corr_rd_en <= corr_request;
    end
  end

  clock_gate u_corr_request_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || corr_request),
    .test_enable (scan_en),
    .gated_clk   (corr_request_clk)
  );

  always_ff @(posedge corr_request_clk) begin
    if (!rst_n) begin
      corr_rd_addr <= 8'd0;
      corr_request_item <= ITEM_MIRROR_WEIGHT;
    end else if (map_data_valid && !map_data_mirror) begin
      corr_rd_addr <= {2'b00, map_field[5:0]};
      corr_request_item <= ITEM_ROTATION;
    end else if (map_data_valid) begin
      corr_rd_addr <= {2'b01, map_field[5:0]};
      corr_request_item <= ITEM_IMAGE;
    end else if (phase == 4'd11) begin
      corr_rd_addr <= 8'd178 - {2'd0, fetch_block};
      corr_request_item <= ITEM_MIRROR_WEIGHT;
    end else begin
      corr_rd_addr <= 8'd128 + {2'd0, fetch_block};
      corr_request_item <= ITEM_OWN_WEIGHT;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      corr_wait_valid <= 1'b0;
      corr_data_valid <= 1'b0;
    end else begin
      corr_wait_valid <= corr_rd_en;
      corr_data_valid <= corr_wait_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    corr_wait_item <= corr_request_item;
    corr_data_item <= corr_wait_item;
  end

  // FETCHED WORDS

  logic [8:0]  own_entry_next;
  logic [8:0]  mirror_entry_next;
  logic [31:0] mirror_weight_next;
  logic [47:0] rotation_next;      // f, tau, phi
  logic [3:0]  rotation_symbol;
  logic [63:0] image_next;         // f, phi, ci, cr
  logic [3:0]  image_symbol;
  logic [31:0] own_weight;         // W[q], used as it arrives
  logic        own_entry_next_clk;
  logic        mirror_entry_next_clk;
  logic        mirror_weight_next_clk;
  logic        rotation_next_clk;
  logic        image_next_clk;
  logic        own_weight_clk;

  // Map entries

  clock_gate u_own_entry_next_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (map_data_valid && !map_data_mirror)),
    .test_enable (scan_en),
    .gated_clk   (own_entry_next_clk)
  );

  always_ff @(posedge own_entry_next_clk) begin
    if (!rst_n) begin
      own_entry_next <= 9'd0;
    end else begin
      own_entry_next <= map_field;
    end
  end

  clock_gate u_mirror_entry_next_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (map_data_valid && map_data_mirror)),
    .test_enable (scan_en),
    .gated_clk   (mirror_entry_next_clk)
  );

  always_ff @(posedge mirror_entry_next_clk) begin
    if (!rst_n) begin
      mirror_entry_next <= 9'd0;
    end else begin
      mirror_entry_next <= map_field;
    end
  end

  // Corrections words

  clock_gate u_mirror_weight_next_clock_gate (
    .clk         (clk),
    .enable      (corr_data_valid && corr_data_item == ITEM_MIRROR_WEIGHT),
    .test_enable (scan_en),
    .gated_clk   (mirror_weight_next_clk)
  );

  always_ff @(posedge mirror_weight_next_clk) begin
    mirror_weight_next <= corr_rd_data[31:0];
  end

  clock_gate u_rotation_next_clock_gate (
    .clk         (clk),
    .enable      (corr_data_valid && corr_data_item == ITEM_ROTATION),
    .test_enable (scan_en),
    .gated_clk   (rotation_next_clk)
  );

  always_ff @(posedge rotation_next_clk) begin
    rotation_next <= corr_rd_data[47:0];
    rotation_symbol <= fetch_symbol;
  end

  clock_gate u_image_next_clock_gate (
    .clk         (clk),
    .enable      (corr_data_valid && corr_data_item == ITEM_IMAGE),
    .test_enable (scan_en),
    .gated_clk   (image_next_clk)
  );

  always_ff @(posedge image_next_clk) begin
    image_next <= corr_rd_data;
    image_symbol <= fetch_symbol;
  end

  clock_gate u_own_weight_clock_gate (
    .clk         (clk),
    .enable      (corr_data_valid && corr_data_item == ITEM_OWN_WEIGHT),
    .test_enable (scan_en),
    .gated_clk   (own_weight_clk)
  );

  always_ff @(posedge own_weight_clk) begin
    own_weight <= corr_rd_data[31:0];
  end

  // RESOURCE BLOCK SWITCH
  // Bin 12q is equalized at frame phase 0 after its frame. The own values
  // change one cycle before it (the angle two), the mirror values (segment
  // 12q+1 to 12q+12) one cycle after it, and the later stages' values as the
  // bin reaches them.

  logic [15:0] rotation_base;      // phi + s*f of the own user
  logic [15:0] image_base;         // phi + s*f of the mirror owner
  logic [15:0] rotation_phi_sum;
  logic [15:0] rotation_phi_carry;
  logic [15:0] image_phi_sum;
  logic [15:0] image_phi_carry;

  booth_mul #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (5),
    .P_WIDTH (16),
    .ADDEND  (1'b1)
  ) u_rotation_base (
    .multiplicand (rotation_next[47:32]),
    .multiplier   ({1'b0, rotation_symbol}),
    .negate       (1'b0),
    .addend       (rotation_next[15:0]),
    .sum          (rotation_phi_sum),
    .carry        (rotation_phi_carry)
  );

  booth_mul #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (5),
    .P_WIDTH (16),
    .ADDEND  (1'b1)
  ) u_image_base (
    .multiplicand (image_next[63:48]),
    .multiplier   ({1'b0, image_symbol}),
    .negate       (1'b0),
    .addend       (image_next[47:32]),
    .sum          (image_phi_sum),
    .carry        (image_phi_carry)
  );

  assign rotation_base = rotation_phi_sum + rotation_phi_carry;
  assign image_base = image_phi_sum + image_phi_carry;

  logic [8:0]  own_entry;          // kind, user
  logic [8:0]  mirror_entry;
  logic [31:0] mirror_weight;      // W[50-q]
  logic [15:0] beta;               // phi_B + s*f_B
  logic [15:0] tau;
  logic [15:0] alpha;              // 2*(phi_A + s*f_A)
  logic [31:0] coefficient;        // ci, cr
  logic        own_entry_clk;
  logic        mirror_entry_clk;
  logic        rotation_clk;
  logic        mirror_weight_clk;
  logic        alpha_clk;
  logic        coefficient_clk;

  // The phase counter stops wherever it stands while the lane is done, so
  // these loads are held to the pass.

  clock_gate u_own_entry_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (!lane_done && phase == 4'd11)),
    .test_enable (scan_en),
    .gated_clk   (own_entry_clk)
  );

  always_ff @(posedge own_entry_clk) begin
    if (!rst_n) begin
      own_entry <= 9'd0;
    end else begin
      own_entry <= own_entry_next;
    end
  end

  clock_gate u_mirror_entry_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (!lane_done && phase == 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (mirror_entry_clk)
  );

  always_ff @(posedge mirror_entry_clk) begin
    if (!rst_n) begin
      mirror_entry <= 9'd0;
    end else begin
      mirror_entry <= mirror_entry_next;
    end
  end

  clock_gate u_rotation_clock_gate (
    .clk         (clk),
    .enable      (!lane_done && phase == 4'd10),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    beta <= rotation_base;
    tau <= rotation_next[31:16];
  end

  clock_gate u_mirror_weight_clock_gate (
    .clk         (clk),
    .enable      (!lane_done && phase == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (mirror_weight_clk)
  );

  always_ff @(posedge mirror_weight_clk) begin
    mirror_weight <= mirror_weight_next;
  end

  clock_gate u_alpha_clock_gate (
    .clk         (clk),
    .enable      (!lane_done && phase == 4'd1),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha <= image_base << 1;
  end

  clock_gate u_coefficient_clock_gate (
    .clk         (clk),
    .enable      (!lane_done && phase == 4'd4),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient <= image_next[31:0];
  end

  // BIN READS
  // Word w and its mirror 152 - w are read every fourth cycle. Bin 0 of a
  // word pairs with bin 0 of word 153 - w, the mirror of the read before.

  logic       read_active;
  logic [7:0] read_word;
  logic [3:0] read_symbol;
  logic       read_wait;
  logic       read_data;
  logic       read_step;
  logic       read_clk;
  logic       bin_request_clk;

  assign read_step = read_active && phase[1:0] == 2'd0;

  always_ff @(posedge lane_clk) begin
    if (!rst_n || pass_start) begin
      read_active <= 1'b0;
    end else if (pass_cycle == READ_START) begin
      read_active <= 1'b1;
    end else if (read_step && read_word == 8'd152 && read_symbol == 4'(LAST_SYMBOL)) begin
      read_active <= 1'b0;
    end
  end

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || pass_start || read_step),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || pass_start) begin
      read_word <= 8'd0;
      read_symbol <= 4'(INDEX);
    end else if (read_word == 8'd152) begin
      read_word <= 8'd0;
      read_symbol <= read_symbol + 4'(LANES);
    end else begin
      read_word <= read_word + 8'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      bin_rd_en <= 1'b0;
      read_wait <= 1'b0;
      read_data <= 1'b0;
    end else begin
      bin_rd_en <= read_step;
      read_wait <= bin_rd_en;
      read_data <= read_wait;
    end
  end

  clock_gate u_bin_request_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || read_step),
    .test_enable (scan_en),
    .gated_clk   (bin_request_clk)
  );

  always_ff @(posedge bin_request_clk) begin
    if (!rst_n) begin
      bin_rd_symbol <= 4'd0;
      bin_rd_word <= 8'd0;
    end else begin
      bin_rd_symbol <= read_symbol;
      bin_rd_word <= read_word;
    end
  end

  // The queues shift one bin a cycle, so equalization takes its operands
  // straight from a register.
  logic [127:0] bin_queue;
  logic [127:0] mirror_queue;
  logic [31:0]  mirror_keep;     // bin 0 of the last mirror word
  logic         mirror_keep_clk;

  clock_gate u_mirror_keep_clock_gate (
    .clk         (clk),
    .enable      (read_data),
    .test_enable (scan_en),
    .gated_clk   (mirror_keep_clk)
  );

  always_ff @(posedge mirror_keep_clk) begin
    mirror_keep <= bin_mirror[31:0];
  end

  always_ff @(posedge lane_clk) begin
    if (read_data) begin
      bin_queue <= bin_word;
      mirror_queue <= {bin_mirror[63:32], bin_mirror[95:64], bin_mirror[127:96], mirror_keep};
    end else begin
      bin_queue <= bin_queue >> 32;
      mirror_queue <= mirror_queue >> 32;
    end
  end

  // BIN ORDER

  logic              bin_active;
  logic signed [9:0] bin_index;    // kc = m - 306
  logic [3:0]        bin_symbol;
  logic              bin_last;
  logic signed [9:0] angle_index;  // kc of the bin equalized next cycle

  always_ff @(posedge lane_clk) begin
    if (!rst_n || pass_start) begin
      bin_active <= 1'b0;
      bin_index <= -10'sd306;
      bin_symbol <= 4'(INDEX);
    end else if (pass_cycle == BIN_START) begin
      bin_active <= 1'b1;
    end else if (bin_active) begin
      if (bin_index == 10'sd305) begin
        bin_index <= -10'sd306;
        bin_symbol <= bin_symbol + 4'(LANES);
        if (bin_symbol == 4'(LAST_SYMBOL)) begin
          bin_active <= 1'b0;
        end
      end else begin
        bin_index <= bin_index + 10'sd1;
      end
    end
  end

  assign bin_last = bin_active && bin_symbol == 4'(LAST_SYMBOL) && bin_index == 10'sd305;

  always_ff @(posedge lane_clk) begin
    if (!rst_n || pass_start) begin
      angle_index <= -10'sd306;
    end else if (pass_cycle == BIN_START || bin_active) begin
      angle_index <= (angle_index == 10'sd305) ? -10'sd306 : angle_index + 10'sd1;
    end
  end

  // BIN CONTROL PIPE
  // Entry n belongs to the bin n stages past equalization entry, so 9 is the
  // accumulator stage.

  typedef struct packed {
    logic       live;
    logic       last;
    logic [2:0] kind;
    logic       image;
    logic [5:0] own_user;
    logic [5:0] image_user;
  } bin_control_t;

  bin_control_t control_entry;
  bin_control_t control [1:9];

  function automatic logic data_kind(input logic [2:0] kind);
    return kind == 3'd1 || kind == 3'd2 || kind == 3'd3 || kind == 3'd4;
  endfunction

  // A DMRS element (kind 5) is an image source like a data element.
  function automatic logic source_kind(input logic [2:0] kind);
    return data_kind(kind) || kind == 3'd5;
  endfunction

  assign control_entry.live = bin_active;
  assign control_entry.last = bin_last;
  assign control_entry.kind = own_entry[8:6];
  assign control_entry.image = bin_index != -10'sd306 && source_kind(mirror_entry[8:6]);
  assign control_entry.own_user = own_entry[5:0];
  assign control_entry.image_user = mirror_entry[5:0];

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < 10; stage++) begin
        control[stage] <= '0;
      end
    end else begin
      control[1] <= control_entry;
      for (int stage = 2; stage < 10; stage++) begin
        control[stage] <= control[stage-1];
      end
    end
  end

  // ANGLES
  // theta = phi_B + kc*tau_B + s*f_B and psi = 2*(phi_A + s*f_A) - theta, both
  // modulo 2^16, then the table at bits 15:6. The tree for theta runs one
  // cycle ahead of the bin, the add and the tables beside equalization.

  logic [15:0] theta_sum;
  logic [15:0] theta_carry;
  logic [15:0] theta;
  logic [9:0]  psi_angle;
  logic [14:0] theta_cos;
  logic        theta_cos_negative;
  logic [14:0] theta_sin;
  logic        theta_sin_negative;
  logic [14:0] psi_cos;
  logic        psi_cos_negative;
  logic [14:0] psi_sin;
  logic        psi_sin_negative;

  booth_mul #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (10),
    .P_WIDTH (16),
    .ADDEND  (1'b1)
  ) u_theta (
    .multiplicand (tau),
    .multiplier   (angle_index),
    .negate       (1'b0),
    .addend       (beta),
    .sum          (theta_sum),
    .carry        (theta_carry)
  );

  logic [15:0] theta_sum_held;
  logic [15:0] theta_carry_held;

  always_ff @(posedge lane_clk) begin
    theta_sum_held <= theta_sum;
    theta_carry_held <= theta_carry;
    theta <= theta_sum_held + theta_carry_held;
  end

  assign psi_angle = 10'((alpha - theta) >> 6);

  logic [14:0] theta_cos_read;
  logic        theta_cos_read_negative;
  logic [14:0] theta_sin_read;
  logic        theta_sin_read_negative;
  logic [14:0] psi_cos_read;
  logic        psi_cos_read_negative;
  logic [14:0] psi_sin_read;
  logic        psi_sin_read_negative;

  trig_rom u_theta_table (
    .angle         (theta[15:6]),
    .cos_magnitude (theta_cos_read),
    .cos_negative  (theta_cos_read_negative),
    .sin_magnitude (theta_sin_read),
    .sin_negative  (theta_sin_read_negative)
  );

  trig_rom u_psi_table (
    .angle         (psi_angle),
    .cos_magnitude (psi_cos_read),
    .cos_negative  (psi_cos_read_negative),
    .sin_magnitude (psi_sin_read),
    .sin_negative  (psi_sin_read_negative)
  );

  always_ff @(posedge lane_clk) begin
    theta_cos <= theta_cos_read;
    theta_cos_negative <= theta_cos_read_negative;
    theta_sin <= theta_sin_read;
    theta_sin_negative <= theta_sin_read_negative;
    psi_cos <= psi_cos_read;
    psi_cos_negative <= psi_cos_read_negative;
    psi_sin <= psi_sin_read;
    psi_sin_negative <= psi_sin_read_negative;
  end

  // EQUALIZATION

  logic [15:0] equalized_real;
  logic [15:0] equalized_imag;
  logic [15:0] mirror_real;
  logic [15:0] mirror_imag;

  cmul_stage #(
    .SHIFT (14)
  ) u_equalize (
    .clk      (lane_clk),
    .a_real   (bin_queue[15:0]),
    .a_imag   (bin_queue[31:16]),
    .b_real   (own_weight[15:0]),
    .b_imag   (own_weight[31:16]),
    .negate   (4'b0010),
    .clear    (1'b0),
    .out_real (equalized_real),
    .out_imag (equalized_imag)
  );

  cmul_stage #(
    .SHIFT (14)
  ) u_equalize_mirror (
    .clk      (lane_clk),
    .a_real   (mirror_queue[15:0]),
    .a_imag   (mirror_queue[31:16]),
    .b_real   (mirror_weight[15:0]),
    .b_imag   (mirror_weight[31:16]),
    .negate   (4'b0010),
    .clear    (1'b0),
    .out_real (mirror_real),
    .out_imag (mirror_imag)
  );

  // ROTATION AND IMAGE BASIS
  // v0 = z * (C - jS) with C, S of theta, and t = conj(z') * (C + jS) with
  // C, S of psi. t is zero where the bin has no image.

  logic [15:0] rotated_real;
  logic [15:0] rotated_imag;
  logic [15:0] basis_real;
  logic [15:0] basis_imag;

  cmul_stage #(
    .SHIFT (14)
  ) u_rotate (
    .clk      (lane_clk),
    .a_real   (equalized_real),
    .a_imag   (equalized_imag),
    .b_real   ({1'b0, theta_cos}),
    .b_imag   ({1'b0, theta_sin}),
    .negate   ({theta_cos_negative, !theta_sin_negative, theta_sin_negative, theta_cos_negative}),
    .clear    (1'b0),
    .out_real (rotated_real),
    .out_imag (rotated_imag)
  );

  cmul_stage #(
    .SHIFT (14)
  ) u_basis (
    .clk      (lane_clk),
    .a_real   (mirror_real),
    .a_imag   (mirror_imag),
    .b_real   ({1'b0, psi_cos}),
    .b_imag   ({1'b0, psi_sin}),
    .negate   ({!psi_cos_negative, psi_sin_negative, psi_sin_negative, psi_cos_negative}),
    .clear    (!control[3].image),
    .out_real (basis_real),
    .out_imag (basis_imag)
  );

  // IMAGE TERM
  // q = c * t with t as the recoded operand, so that a bin without an image
  // gets q = 0 even before the first coefficient of the pass arrives.

  logic [32:0] image_real_sum;
  logic [32:0] image_real_carry;
  logic [32:0] image_imag_sum;
  logic [32:0] image_imag_carry;

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (33)
  ) u_image_real (
    .multiplicand ({coefficient[31:16], coefficient[15:0]}),
    .multiplier   ({basis_imag, basis_real}),
    .negate       (2'b10),
    .addend       ('0),
    .sum          (image_real_sum),
    .carry        (image_real_carry)
  );

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (33)
  ) u_image_imag (
    .multiplicand ({coefficient[31:16], coefficient[15:0]}),
    .multiplier   ({basis_real, basis_imag}),
    .negate       (2'b00),
    .addend       ('0),
    .sum          (image_imag_sum),
    .carry        (image_imag_carry)
  );

  logic [32:0] term_real_sum;
  logic [32:0] term_real_carry;
  logic [32:0] term_imag_sum;
  logic [32:0] term_imag_carry;
  logic [15:0] plain_real;         // v0 at the removal stage
  logic [15:0] plain_imag;
  logic [15:0] removal_basis_real;
  logic [15:0] removal_basis_imag;

  always_ff @(posedge lane_clk) begin
    term_real_sum <= image_real_sum;
    term_real_carry <= image_real_carry;
    term_imag_sum <= image_imag_sum;
    term_imag_carry <= image_imag_carry;
    plain_real <= rotated_real;
    plain_imag <= rotated_imag;
    removal_basis_real <= basis_real;
    removal_basis_imag <= basis_imag;
  end

  // REMOVAL
  // v = sat16(v0 - sat16(X >>> 15)) for X = c*t. To keep two carry chains
  // out of series, Y = v0*2^15 + 2^15 - 1 - X is added beside X, so that
  // Y >>> 15 = v0 - (X >>> 15), and the two saturated cases of the inner
  // sat16 are picked from v0 alone.

  function automatic logic [15:0] remove(input logic [15:0] plain, input logic [2:0] term, input logic [17:0] difference);
    logic        above;
    logic        below;
    logic [17:0] value;
    above = !term[2] && (term[1] || term[0]);
    below = term[2] && !(term[1] && term[0]);
    if (above) begin
      value = {{2{plain[15]}}, plain} - 18'd32767;
    end else if (below) begin
      value = {{2{plain[15]}}, plain} + 18'd32768;
    end else begin
      value = difference;
    end
    if (&value[17:15] || ~|value[17:15]) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic [2:0]  term_real;          // bits 32:30 of X
  logic [2:0]  term_imag;
  logic [32:0] difference_real_sum;
  logic [32:0] difference_real_carry;
  logic [32:0] difference_imag_sum;
  logic [32:0] difference_imag_carry;
  logic [17:0] difference_real;    // Y >>> 15
  logic [17:0] difference_imag;

  assign term_real = 3'((term_real_sum + term_real_carry) >> 30);
  assign term_imag = 3'((term_imag_sum + term_imag_carry) >> 30);

  csa_tree #(
    .ROWS  (4),
    .WIDTH (33)
  ) u_difference_real (
    .rows  ({33'd2, ~term_real_carry, ~term_real_sum, {{2{plain_real[15]}}, plain_real, 15'h7FFF}}),
    .sum   (difference_real_sum),
    .carry (difference_real_carry)
  );

  csa_tree #(
    .ROWS  (4),
    .WIDTH (33)
  ) u_difference_imag (
    .rows  ({33'd2, ~term_imag_carry, ~term_imag_sum, {{2{plain_imag[15]}}, plain_imag, 15'h7FFF}}),
    .sum   (difference_imag_sum),
    .carry (difference_imag_carry)
  );

  assign difference_real = 18'((difference_real_sum + difference_real_carry) >> 15);
  assign difference_imag = 18'((difference_imag_sum + difference_imag_carry) >> 15);

  logic [15:0] cleaned_real;       // v
  logic [15:0] cleaned_imag;
  logic [15:0] slice_basis_real;
  logic [15:0] slice_basis_imag;

  always_ff @(posedge lane_clk) begin
    cleaned_real <= remove(plain_real, term_real, difference_real);
    cleaned_imag <= remove(plain_imag, term_imag, difference_imag);
    slice_basis_real <= removal_basis_real;
    slice_basis_imag <= removal_basis_imag;
  end

  // SLICING AND ERROR VECTOR
  // The kind's low two bits select the grid (0 for 256QAM). Kinds 0 and 5 to
  // 7 are sliced too but never counted. The error fits 16 bits, because
  // slicing leaves it below 2^15 in magnitude on every grid.

  function automatic logic [3:0] slice_level(input logic [4:0] top, input logic [1:0] order);
    logic overflow;
    overflow = top[4] != top[3];
    case (order)
      2'd1: return {4{top[4]}};
      2'd2: return overflow ? (top[4] ? 4'b1110 : 4'b0001) : {{3{top[3]}}, top[2]};
      2'd3: return overflow ? (top[4] ? 4'b1100 : 4'b0011) : {top[3], top[3:1]};
      default: return overflow ? (top[4] ? 4'b1000 : 4'b0111) : top[3:0];
    endcase
  endfunction

  function automatic logic [15:0] decision(input logic [3:0] level, input logic [1:0] order);
    logic [15:0] point;
    point = {{11{level[3]}}, level, 1'b1};
    case (order)
      2'd1: return point << 13;
      2'd2: return point << 12;
      2'd3: return point << 11;
      default: return point << 10;
    endcase
  endfunction

  function automatic logic [7:0] odd_square(input logic [2:0] index);
    case (index)
      3'd0: return 8'd1;
      3'd1: return 8'd9;
      3'd2: return 8'd25;
      3'd3: return 8'd49;
      3'd4: return 8'd81;
      3'd5: return 8'd121;
      3'd6: return 8'd169;
      default: return 8'd225;
    endcase
  endfunction

  logic [1:0]  slice_order;
  logic [3:0]  level_real;         // ia
  logic [3:0]  level_imag;         // ib
  logic [2:0]  index_real;         // (|a| - 1) / 2
  logic [2:0]  index_imag;
  logic [18:0] weight_real_read;
  logic [18:0] weight_imag_read;
  logic [15:0] error_real_next;
  logic [15:0] error_imag_next;

  assign slice_order = control[6].kind[1:0];
  assign level_real = slice_level(cleaned_real[15:11], slice_order);
  assign level_imag = slice_level(cleaned_imag[15:11], slice_order);
  assign index_real = level_real[3] ? ~level_real[2:0] : level_real[2:0];
  assign index_imag = level_imag[3] ? ~level_imag[2:0] : level_imag[2:0];
  assign error_real_next = cleaned_real - decision(level_real, slice_order);
  assign error_imag_next = cleaned_imag - decision(level_imag, slice_order);

  recip_rom u_weight_real (
    .own_index   (index_real),
    .other_index (index_imag),
    .weight      (weight_real_read)
  );

  recip_rom u_weight_imag (
    .own_index   (index_imag),
    .other_index (index_real),
    .weight      (weight_imag_read)
  );

  logic [15:0] phase_real;         // v, recoded for p*R(n)
  logic [15:0] phase_imag;
  logic [18:0] weight_real;        // |a|*R(n)
  logic [18:0] weight_imag;        // |b|*R(n)
  logic        negative_real;      // a < 0
  logic        negative_imag;      // b < 0
  logic [15:0] error_real;
  logic [15:0] error_imag;
  logic [15:0] cross_real;         // t, or e in the EVM pass
  logic [15:0] cross_imag;
  logic [8:0]  level_power;        // n = a*a + b*b

  always_ff @(posedge lane_clk) begin
    phase_real <= cleaned_real;
    phase_imag <= cleaned_imag;
    weight_real <= weight_real_read;
    weight_imag <= weight_imag_read;
    negative_real <= level_real[3];
    negative_imag <= level_imag[3];
    error_real <= error_real_next;
    error_imag <= error_imag_next;
    cross_real <= evm ? error_real_next : slice_basis_real;
    cross_imag <= evm ? error_imag_next : slice_basis_imag;
    level_power <= {1'b0, odd_square(index_real)} + {1'b0, odd_square(index_imag)};
  end

  // SUM PRODUCT TREES
  // p*R(n) = vi*(a*R(n)) - vr*(b*R(n)). In the EVM pass the cross tree gets
  // e twice and gives er*er + ei*ei.

  logic [35:0] phase_sum;
  logic [35:0] phase_carry;
  logic [33:0] cross_real_sum;
  logic [33:0] cross_real_carry;
  logic [33:0] cross_imag_sum;
  logic [33:0] cross_imag_carry;
  logic [32:0] power_sum;
  logic [32:0] power_carry;

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (20),
    .B_WIDTH (16),
    .P_WIDTH (36)
  ) u_phase (
    .multiplicand ({{1'b0, weight_imag}, {1'b0, weight_real}}),
    .multiplier   ({phase_real, phase_imag}),
    .negate       ({!negative_imag, negative_real}),
    .addend       ('0),
    .sum          (phase_sum),
    .carry        (phase_carry)
  );

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (34)
  ) u_cross_real (
    .multiplicand ({error_imag, error_real}),
    .multiplier   ({cross_imag, cross_real}),
    .negate       (2'b00),
    .addend       ('0),
    .sum          (cross_real_sum),
    .carry        (cross_real_carry)
  );

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (34)
  ) u_cross_imag (
    .multiplicand ({error_real, error_imag}),
    .multiplier   ({cross_imag, cross_real}),
    .negate       (2'b10),
    .addend       ('0),
    .sum          (cross_imag_sum),
    .carry        (cross_imag_carry)
  );

  booth_mul #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (33)
  ) u_power (
    .multiplicand ({cross_imag, cross_real}),
    .multiplier   ({cross_imag, cross_real}),
    .negate       (2'b00),
    .addend       ('0),
    .sum          (power_sum),
    .carry        (power_carry)
  );

  logic [35:0] phase_sum_held;
  logic [35:0] phase_carry_held;
  logic [33:0] cross_real_sum_held;
  logic [33:0] cross_real_carry_held;
  logic [33:0] cross_imag_sum_held;
  logic [33:0] cross_imag_carry_held;
  logic [32:0] power_sum_held;
  logic [32:0] power_carry_held;
  logic [8:0]  product_level_power;

  always_ff @(posedge lane_clk) begin
    phase_sum_held <= phase_sum;
    phase_carry_held <= phase_carry;
    cross_real_sum_held <= cross_real_sum;
    cross_real_carry_held <= cross_real_carry;
    cross_imag_sum_held <= cross_imag_sum;
    cross_imag_carry_held <= cross_imag_carry;
    power_sum_held <= power_sum;
    power_carry_held <= power_carry;
    product_level_power <= level_power;
  end

  // SUM PRODUCT ADDS
  // eps = sat16((p*R(n)) >>> (20 - k)). The reference power is
  // dr*dr + di*di = n << (28 - 2k).

  function automatic logic [15:0] phase_error(input logic [19:0] total, input logic [1:0] order);
    logic [19:0] shifted;
    case (order)
      2'd1: shifted = {{3{total[19]}}, total[19:3]};
      2'd2: shifted = {{2{total[19]}}, total[19:2]};
      2'd3: shifted = {total[19], total[19:1]};
      default: shifted = total;
    endcase
    if (&shifted[19:15] || ~|shifted[19:15]) begin
      return shifted[15:0];
    end
    return shifted[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [33:0] reference_power(input logic [8:0] power, input logic [1:0] order);
    logic [33:0] value;
    value = {25'd0, power};
    case (order)
      2'd1: return value << 26;
      2'd2: return value << 24;
      2'd3: return value << 22;
      default: return value << 20;
    endcase
  endfunction

  logic [1:0]  product_order;
  logic [15:0] epsilon;
  logic [33:0] correlation_real;   // CR, or ERR in the EVM pass
  logic [33:0] correlation_imag;   // CI, or REF in the EVM pass
  logic [32:0] basis_power;        // P, zero in the EVM pass

  assign product_order = control[8].kind[1:0];

  always_ff @(posedge lane_clk) begin
    epsilon <= phase_error(20'((phase_sum_held + phase_carry_held) >> 16), product_order);
    correlation_real <= cross_real_sum_held + cross_real_carry_held;
    correlation_imag <= evm ? reference_power(product_level_power, product_order) : cross_imag_sum_held + cross_imag_carry_held;
    basis_power <= evm ? 33'd0 : power_sum_held + power_carry_held;
  end

  // ACCUMULATION
  // kc, s and kc*kc of the bin in this stage come from counters of their own.
  // kc*eps and s*eps stay in carry-save form into the accumulator.

  logic signed [9:0] sum_index;
  logic [3:0]        sum_symbol;
  logic [16:0]       sum_square;

  always_ff @(posedge lane_clk) begin
    if (!rst_n || pass_start) begin
      sum_index <= -10'sd306;
      sum_symbol <= 4'(INDEX);
      sum_square <= 17'd93636;
    end else if (control[9].live) begin
      if (sum_index == 10'sd305) begin
        sum_index <= -10'sd306;
        sum_symbol <= sum_symbol + 4'(LANES);
        sum_square <= 17'd93636;
      end else begin
        sum_index <= sum_index + 10'sd1;
        sum_square <= sum_square + {{6{sum_index[9]}}, sum_index, 1'b1};
      end
    end
  end

  function automatic logic [7:0] symbol_square(input logic [3:0] symbol);
    case (symbol)
      4'd0: return 8'd0;
      4'd1: return 8'd1;
      4'd2: return 8'd4;
      4'd3: return 8'd9;
      4'd4: return 8'd16;
      4'd5: return 8'd25;
      4'd6: return 8'd36;
      4'd7: return 8'd49;
      4'd8: return 8'd64;
      4'd9: return 8'd81;
      4'd10: return 8'd100;
      4'd11: return 8'd121;
      4'd12: return 8'd144;
      default: return 8'd169;
    endcase
  endfunction

  logic [37:0] slope_sum;
  logic [37:0] slope_carry;
  logic [31:0] drift_sum;
  logic [31:0] drift_carry;

  booth_mul #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (10),
    .P_WIDTH (38)
  ) u_slope (
    .multiplicand (epsilon),
    .multiplier   (sum_index),
    .negate       (1'b0),
    .addend       ('0),
    .sum          (slope_sum),
    .carry        (slope_carry)
  );

  booth_mul #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (5),
    .P_WIDTH (32)
  ) u_drift (
    .multiplicand (epsilon),
    .multiplier   ({1'b0, sum_symbol}),
    .negate       (1'b0),
    .addend       ('0),
    .sum          (drift_sum),
    .carry        (drift_carry)
  );

  logic [203:0] own_sum;
  logic [203:0] own_carry;
  logic [157:0] wide_value;
  logic         bin_counts;
  logic         own_valid;
  logic         wide_valid;
  logic [5:0]   wide_user;

  // Own fit layout: ES, EK, E, SS, KK, S, K, N.
  assign own_sum = {drift_sum, slope_sum, {{13{epsilon[15]}}, epsilon}, {13'd0, symbol_square(sum_symbol)},
                    {13'd0, sum_square}, {13'd0, sum_symbol}, {{13{sum_index[9]}}, sum_index}, 14'd1};
  assign own_carry = {drift_carry, slope_carry, 134'd0};

  // Wide layout: P, CI or REF, CR or ERR, N.
  assign wide_value = {{15'd0, basis_power}, {{14{correlation_imag[33]}}, correlation_imag},
                       {{14{correlation_real[33]}}, correlation_real}, 14'd1};

  assign bin_counts = control[9].live && data_kind(control[9].kind);
  assign own_valid = bin_counts && !evm;
  assign wide_valid = bin_counts && (evm || control[9].image);
  assign wide_user = evm ? control[9].own_user : control[9].image_user;

  logic finish;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= control[9].live && control[9].last;
    end
  end

  lsq_accum u_accum (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .evm        (evm),
    .own_valid  (own_valid),
    .own_user   (control[9].own_user),
    .own_sum    (own_sum),
    .own_carry  (own_carry),
    .wide_valid (wide_valid),
    .wide_user  (wide_user),
    .wide_value (wide_value),
    .finish     (finish),
    .fl_valid   (fl_valid),
    .fl_set     (fl_set),
    .fl_user    (fl_user),
    .fl_data    (fl_data)
  );

  // DONE
  // The last flush leaves two cycles after finish, and lane_done follows it
  // by two more, so the sums store shows busy before the lane shows done.

  logic [2:0] finish_delay;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      finish_delay <= 3'd0;
      lane_done <= 1'b1;
    end else if (pass_start) begin
      finish_delay <= 3'd0;
      lane_done <= 1'b0;
    end else begin
      finish_delay <= {finish_delay[1:0], finish};
      if (finish_delay[2]) begin
        lane_done <= 1'b1;
      end
    end
  end

endmodule
