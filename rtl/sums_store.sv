// Own and image sums memories with their flush queues and the shared read port.
module sums_store #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic [LANES-1:0]        fl_valid,
  input  logic [LANES-1:0]        fl_set,
  input  logic [LANES-1:0][5:0]   fl_user,
  input  logic [LANES-1:0][255:0] fl_data,
  input  logic                    pass_start,
  input  logic                    evm_pass,
  output logic                    busy,
  input  logic                    rd_en,
  input  logic                    rd_set,
  input  logic [5:0]              rd_user,
  output logic [255:0]            rd_data,
  output logic [63:0]             touched_own,
  output logic [63:0]             touched_image
);

  localparam int OWN_WIDTH = 204;     // fit layout, the widest own layout
  localparam int IMAGE_WIDTH = 158;

  // UNIT CLOCK
  // The store works while a flush is in flight, a pass starts or a read is served.
  logic unit_enable;
  logic unit_clk;
  logic read_pending;

  assign unit_enable = !rst_n || busy || pass_start || rd_en || read_pending;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // FLUSH SPLIT
  logic [LANES-1:0]                  own_valid;
  logic [LANES-1:0]                  image_valid;
  logic [LANES-1:0][OWN_WIDTH-1:0]   own_data;
  logic [LANES-1:0][IMAGE_WIDTH-1:0] image_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      own_valid[lane] = fl_valid[lane] && !fl_set[lane];
      image_valid[lane] = fl_valid[lane] && fl_set[lane];
      own_data[lane] = fl_data[lane][OWN_WIDTH-1:0];
      image_data[lane] = fl_data[lane][IMAGE_WIDTH-1:0];
    end
  end

  // OWN SET
  logic                 own_queue_ce;
  logic                 own_queue_we;
  logic [5:0]           own_queue_addr;
  logic [OWN_WIDTH-1:0] own_queue_wdata;
  logic                 own_busy;
  logic                 own_read;
  logic [255:0]         own_rdata;

  sums_queue #(
    .LANES (LANES),
    .IMAGE (1'b0)
  ) u_own_queue (
    .clk        (clk),
    .unit_clk   (unit_clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .evm_pass   (evm_pass),
    .fl_valid   (own_valid),
    .fl_user    (fl_user),
    .fl_data    (own_data),
    .mem_ce     (own_queue_ce),
    .mem_we     (own_queue_we),
    .mem_addr   (own_queue_addr),
    .mem_wdata  (own_queue_wdata),
    .mem_rdata  (own_rdata[OWN_WIDTH-1:0]),
    .touched    (touched_own),
    .busy       (own_busy)
  );

  assign own_read = rd_en && !rd_set;

  sram_64x256 u_own (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (own_read || own_queue_ce),
    .we    (!own_read && own_queue_we),
    .addr  (own_read ? rd_user : own_queue_addr),
    .wdata ({{(256-OWN_WIDTH){1'b0}}, own_queue_wdata}),
    .rdata (own_rdata)
  );

  // IMAGE SET
  logic                   image_queue_ce;
  logic                   image_queue_we;
  logic [5:0]             image_queue_addr;
  logic [IMAGE_WIDTH-1:0] image_queue_wdata;
  logic                   image_busy;
  logic                   image_read;
  logic [255:0]           image_rdata;

  sums_queue #(
    .LANES (LANES),
    .IMAGE (1'b1)
  ) u_image_queue (
    .clk        (clk),
    .unit_clk   (unit_clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .evm_pass   (1'b0),
    .fl_valid   (image_valid),
    .fl_user    (fl_user),
    .fl_data    (image_data),
    .mem_ce     (image_queue_ce),
    .mem_we     (image_queue_we),
    .mem_addr   (image_queue_addr),
    .mem_wdata  (image_queue_wdata),
    .mem_rdata  (image_rdata[IMAGE_WIDTH-1:0]),
    .touched    (touched_image),
    .busy       (image_busy)
  );

  assign image_read = rd_en && rd_set;

  sram_64x256 u_image (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (image_read || image_queue_ce),
    .we    (!image_read && image_queue_we),
    .addr  (image_read ? rd_user : image_queue_addr),
    .wdata ({{(256-IMAGE_WIDTH){1'b0}}, image_queue_wdata}),
    .rdata (image_rdata)
  );

  assign busy = own_busy || image_busy;

  // READ PORT
  // Bits above each layout are never written with ones, so only the used bits are registered.
  logic                 read_set;
  logic                 read_clk;
  logic [OWN_WIDTH-1:0] read_data;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_set <= 1'b0;
    end
    else begin
      read_pending <= rd_en;
      read_set <= rd_set;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_set) begin
      read_data <= {{(OWN_WIDTH-IMAGE_WIDTH){1'b0}}, image_rdata[IMAGE_WIDTH-1:0]};
    end
    else begin
      read_data <= own_rdata[OWN_WIDTH-1:0];
    end
  end

  assign rd_data = {{(256-OWN_WIDTH){1'b0}}, read_data};

endmodule
