// Bin store: nine 256x128 banks read as a word and its mirror, one from each group.
module bin_store #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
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

  // BANK SELECT
  // One request, a word and its mirror in a read or a single word in a write,
  // gives each bank its enable and address.
  typedef struct packed {
    logic [8:0]      ce;
    logic [8:0][7:0] address;
    logic [1:0]      lower_bank;
    logic [1:0]      upper_bank;
    logic            lower_in_bank8;
    logic            upper_in_bank8;
    logic            word_upper;    // word 77 to 152
    logic            word_middle;   // word 76, its own mirror
  } bank_select_t;

  function automatic bank_select_t bank_select(input logic [3:0] symbol, input logic [7:0] word, input logic active, input logic write);
    logic [7:0] lower_offset;
    logic [7:0] upper_offset;
    logic [9:0] lower_linear;  // L - 54, modulo 1024
    logic [9:0] upper_linear;  // U, modulo 1024
    logic [7:0] lower_bank8_address;
    logic [7:0] upper_bank8_address;
    logic       lower_enable;
    logic       upper_enable;

    bank_select.word_upper = word >= 8'd77;
    bank_select.word_middle = word == 8'd76;

    lower_offset = bank_select.word_upper ? ~word : word;
    upper_offset = ~lower_offset;
    lower_linear = LOWER_BASE[{symbol, bank_select.word_upper}] + {2'd0, lower_offset};
    upper_linear = UPPER_BASE[{symbol, !bank_select.word_upper}] + {2'd0, upper_offset};
    bank_select.lower_bank = lower_linear[9:8];
    bank_select.upper_bank = upper_linear[9:8];

    // Symbol 0 words 0 to 53 sit at 0 to 53 of bank 8, symbol 13 words 113 to 152 at 54 to 93.
    bank_select.lower_in_bank8 = (symbol == 4'd0) && ((word < 8'd54) || (word > 8'd98));
    bank_select.upper_in_bank8 = (symbol == 4'd13) && ((word >= 8'd113) || (word <= 8'd39));
    lower_bank8_address = bank_select.word_upper ? 8'd152 - word : word;
    upper_bank8_address = bank_select.word_upper ? word - 8'd59 : 8'd93 - word;

    lower_enable = active && (write ? !bank_select.word_upper : 1'b1);
    upper_enable = active && (write ? bank_select.word_upper : !bank_select.word_middle);

    for (int bank = 0; bank < 4; bank++) begin
      bank_select.ce[bank] = lower_enable && !bank_select.lower_in_bank8 && (lower_linear[9:8] == 2'(bank));
      bank_select.address[bank] = lower_linear[7:0];
    end
    for (int bank = 4; bank < 8; bank++) begin
      bank_select.ce[bank] = upper_enable && !bank_select.upper_in_bank8 && (upper_linear[9:8] == 2'(bank - 4));
      bank_select.address[bank] = upper_linear[7:0];
    end
    bank_select.ce[8] = (lower_enable && bank_select.lower_in_bank8) || (upper_enable && bank_select.upper_in_bank8);
    bank_select.address[8] = bank_select.lower_in_bank8 ? lower_bank8_address : upper_bank8_address;
  endfunction

  // WRITE STAGE
  // A write's bank controls are formed from the capture's request and
  // registered, so writes reach the bank pins from flops. Reads keep the
  // two-cycle answer, since capture and analysis never overlap.
  bank_select_t    write_select;
  logic            writing;
  logic [8:0]      write_ce;
  logic [8:0][7:0] write_address;
  logic [127:0]    write_data;
  logic            write_select_clk;
  logic            write_clk;

  assign write_select = bank_select(wr_symbol, wr_word, wr_en, 1'b1);
  assign writing = |write_ce;

  clock_gate u_write_select_gate (
    .clk         (clk),
    .enable      (wr_en || writing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_select_clk)
  );

  always_ff @(posedge write_select_clk) begin
    if (!rst_n) begin
      write_ce <= 9'd0;
    end
    else begin
      write_ce <= write_select.ce;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_select.address;
    write_data <= wr_data;
  end

  // READ SELECT
  logic       read_active;
  logic [3:0] read_symbol;
  logic [7:0] read_word;
  bank_select_t read_select;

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

  assign read_active = |rd_en;
  assign read_select = bank_select(read_symbol, read_word, read_active, 1'b0);

  // BANK CONTROL
  logic [8:0]        bank_ce;
  logic [8:0]        bank_we;
  logic [8:0][7:0]   bank_address;
  logic [8:0][127:0] bank_rdata;

  assign bank_ce = writing ? write_ce : read_select.ce;
  assign bank_we = write_ce;
  assign bank_address = writing ? write_address : read_select.address;

  // BANKS
  sram_256x128 u_bank0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  sram_256x128 u_bank4 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_address[4]),
    .wdata (write_data),
    .rdata (bank_rdata[4])
  );

  sram_256x128 u_bank5 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_address[5]),
    .wdata (write_data),
    .rdata (bank_rdata[5])
  );

  sram_256x128 u_bank6 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_address[6]),
    .wdata (write_data),
    .rdata (bank_rdata[6])
  );

  sram_256x128 u_bank7 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_address[7]),
    .wdata (write_data),
    .rdata (bank_rdata[7])
  );

  sram_256x128 u_bank8 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (bank_ce[8]),
    .we    (bank_we[8]),
    .addr  (bank_address[8]),
    .wdata (write_data),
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
  logic       route_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= read_active && !writing;
    end
  end

  clock_gate u_route_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge route_clk) begin
    lower_bank <= read_select.lower_bank;
    upper_bank <= read_select.upper_bank;
    lower_from_bank8 <= read_select.lower_in_bank8;
    upper_from_bank8 <= read_select.upper_in_bank8;
    word_from_upper <= read_select.word_upper;
    mirror_from_upper <= !read_select.word_upper && !read_select.word_middle;
  end

  // GROUP MULTIPLEXERS
  logic [127:0] lower_data;
  logic [127:0] upper_data;
  logic         read_data_clk;

  assign lower_data = lower_from_bank8 ? bank_rdata[8] : bank_rdata[{1'b0, lower_bank}];
  assign upper_data = upper_from_bank8 ? bank_rdata[8] : bank_rdata[{1'b1, upper_bank}];

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rd_data_word <= word_from_upper ? upper_data : lower_data;
    rd_data_mirror <= mirror_from_upper ? upper_data : lower_data;
  end

endmodule
