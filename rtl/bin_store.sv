// Bin store: nine 256x128 banks read as a word and its mirror, one from each group.
module bin_store #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wr_en,
  input  logic [3:0]            wr_symbol,
  input  logic [7:0]            wr_word,
  input  logic [127:0]          wr_data,
  input  logic [LANES-1:0]      rd_en,
  input  logic [LANES-1:0][3:0] rd_symbol,
  input  logic [LANES-1:0][7:0] rd_word,
  output logic [127:0]          rd_data_word,
  output logic [127:0]          rd_data_mirror
);

  // Group bases, 77s - 54 and 76s - 77 modulo 1024, indexed by {symbol,
  // mirrored}, so that a request reaches the bank pins through one add. A
  // mirrored word w enters the adder as ~w on a base 103 lower, so 152 - w
  // costs no subtractor of its own.
  localparam logic [9:0] LOWER_BASE [32] = '{
    10'd970, 10'd867, 10'd23, 10'd944, 10'd100, 10'd1021, 10'd177, 10'd74,
    10'd254, 10'd151, 10'd331, 10'd228, 10'd408, 10'd305, 10'd485, 10'd382,
    10'd562, 10'd459, 10'd639, 10'd536, 10'd716, 10'd613, 10'd793, 10'd690,
    10'd870, 10'd767, 10'd947, 10'd844, 10'd0, 10'd921, 10'd77, 10'd998
  };

  localparam logic [9:0] UPPER_BASE [32] = '{
    10'd947, 10'd844, 10'd1023, 10'd920, 10'd75, 10'd996, 10'd151, 10'd48,
    10'd227, 10'd124, 10'd303, 10'd200, 10'd379, 10'd276, 10'd455, 10'd352,
    10'd531, 10'd428, 10'd607, 10'd504, 10'd683, 10'd580, 10'd759, 10'd656,
    10'd835, 10'd732, 10'd911, 10'd808, 10'd987, 10'd884, 10'd39, 10'd960
  };

  // REQUEST SELECT
  logic       read_active;
  logic [3:0] read_symbol;
  logic [7:0] read_word;

  always_comb begin
    read_symbol = 4'd0;
    read_word = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_en[lane]) begin
        read_symbol = read_symbol | rd_symbol[lane];
        read_word = read_word | rd_word[lane];
      end
    end
  end

  assign read_active = (|rd_en) && !wr_en;

  logic [3:0] symbol;
  logic [7:0] word;

  assign symbol = wr_en ? wr_symbol : read_symbol;
  assign word = wr_en ? wr_word : read_word;

  // GROUP ADDRESSES
  logic        word_upper;    // word 77 to 152
  logic        word_middle;   // word 76, its own mirror
  logic [7:0]  lower_offset;
  logic [7:0]  upper_offset;
  logic [9:0]  lower_linear;  // L - 54, modulo 1024
  logic [9:0]  upper_linear;  // U, modulo 1024

  assign word_upper = word >= 8'd77;
  assign word_middle = word == 8'd76;

  assign lower_offset = word_upper ? ~word : word;
  assign upper_offset = ~lower_offset;

  assign lower_linear = LOWER_BASE[{symbol, word_upper}] + {2'd0, lower_offset};
  assign upper_linear = UPPER_BASE[{symbol, !word_upper}] + {2'd0, upper_offset};

  // BANK 8 WORDS
  // Symbol 0 words 0 to 53 sit at 0 to 53, symbol 13 words 113 to 152 at 54 to 93.
  logic       lower_in_bank8;
  logic       upper_in_bank8;
  logic [7:0] lower_bank8_address;
  logic [7:0] upper_bank8_address;

  assign lower_in_bank8 = (symbol == 4'd0) && ((word < 8'd54) || (word > 8'd98));
  assign upper_in_bank8 = (symbol == 4'd13) && ((word >= 8'd113) || (word <= 8'd39));

  assign lower_bank8_address = word_upper ? 8'd152 - word : word;
  assign upper_bank8_address = word_upper ? word - 8'd59 : 8'd93 - word;

  // BANK CONTROL
  logic              lower_enable;
  logic              upper_enable;
  logic [8:0]        bank_ce;
  logic [8:0]        bank_we;
  logic [8:0][7:0]   bank_address;
  logic [8:0][127:0] bank_rdata;

  assign lower_enable = wr_en ? !word_upper : read_active;
  assign upper_enable = wr_en ? word_upper : read_active && !word_middle;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank] = lower_enable && !lower_in_bank8 && (lower_linear[9:8] == 2'(bank));
      bank_address[bank] = lower_linear[7:0];
    end
    for (int bank = 4; bank < 8; bank++) begin
      bank_ce[bank] = upper_enable && !upper_in_bank8 && (upper_linear[9:8] == 2'(bank - 4));
      bank_address[bank] = upper_linear[7:0];
    end
    bank_ce[8] = (lower_enable && lower_in_bank8) || (upper_enable && upper_in_bank8);
    bank_address[8] = lower_in_bank8 ? lower_bank8_address : upper_bank8_address;
  end

  assign bank_we = wr_en ? bank_ce : 9'd0;

  // BANKS
  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (wr_data),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (wr_data),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (wr_data),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (wr_data),
    .rdata (bank_rdata[3])
  );

  sram_256x128 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_address[4]),
    .wdata (wr_data),
    .rdata (bank_rdata[4])
  );

  sram_256x128 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_address[5]),
    .wdata (wr_data),
    .rdata (bank_rdata[5])
  );

  sram_256x128 u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_address[6]),
    .wdata (wr_data),
    .rdata (bank_rdata[6])
  );

  sram_256x128 u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_address[7]),
    .wdata (wr_data),
    .rdata (bank_rdata[7])
  );

  sram_256x128 u_bank8 (
    .clk   (clk),
    .ce    (bank_ce[8]),
    .we    (bank_we[8]),
    .addr  (bank_address[8]),
    .wdata (wr_data),
    .rdata (bank_rdata[8])
  );

  // READ ROUTING
  logic       read_pending;
  logic [1:0] lower_bank;
  logic [1:0] upper_bank;
  logic       lower_from_bank8;
  logic       upper_from_bank8;
  logic       word_from_upper;
  logic       mirror_from_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      lower_bank <= lower_linear[9:8];
      upper_bank <= upper_linear[9:8];
      lower_from_bank8 <= lower_in_bank8;
      upper_from_bank8 <= upper_in_bank8;
      word_from_upper <= word_upper;
      mirror_from_upper <= !word_upper && !word_middle;
    end
  end

  // GROUP MULTIPLEXERS
  logic [127:0] lower_data;
  logic [127:0] upper_data;

  assign lower_data = lower_from_bank8 ? bank_rdata[8] : bank_rdata[{1'b0, lower_bank}];
  assign upper_data = upper_from_bank8 ? bank_rdata[8] : bank_rdata[{1'b1, upper_bank}];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data_word <= word_from_upper ? upper_data : lower_data;
      rd_data_mirror <= mirror_from_upper ? upper_data : lower_data;
    end
  end

endmodule
