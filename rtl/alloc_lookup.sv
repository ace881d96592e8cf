// Allocation map memory shared by the lanes and the configuration window.
module alloc_lookup #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      rd_en,
  input  logic [LANES-1:0][7:0] rd_addr,
  output logic [31:0]           rd_data,
  input  logic                  cfg_en,
  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata
);

  // REQUEST SELECT
  logic       lane_active;
  logic [7:0] lane_address;
  logic       cfg_active;

  always_comb begin
    lane_address = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_en[lane]) begin
        lane_address = lane_address | rd_addr[lane];
      end
    end
  end

  assign lane_active = |rd_en;
  assign cfg_active = cfg_en && !lane_active;

  // MAP MEMORY
  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_address;
  logic [31:0] map_rdata;

  assign map_ce = lane_active || cfg_active;
  assign map_we = cfg_active && cfg_we;
  assign map_address = lane_active ? lane_address : cfg_addr;

  sram_256x32 u_map (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_address),
    .wdata (cfg_wdata),
    .rdata (map_rdata)
  );

  // READ DATA
  logic lane_pending;
  logic cfg_pending;
  logic lane_data_clk;
  logic cfg_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pending <= 1'b0;
      cfg_pending <= 1'b0;
    end
    else begin
      lane_pending <= lane_active;
      cfg_pending <= cfg_active && !cfg_we;
    end
  end

  clock_gate u_lane_data_gate (
    .clk         (clk),
    .enable      (lane_pending),
    .test_enable (scan_en),
    .gated_clk   (lane_data_clk)
  );

  clock_gate u_cfg_data_gate (
    .clk         (clk),
    .enable      (cfg_pending),
    .test_enable (scan_en),
    .gated_clk   (cfg_data_clk)
  );

  always_ff @(posedge lane_data_clk) begin
    rd_data <= map_rdata;
  end

  always_ff @(posedge cfg_data_clk) begin
    cfg_rdata <= map_rdata;
  end

endmodule
