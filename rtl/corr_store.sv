// Corrections memory shared by the lanes, the solver, the window and the report.
module corr_store #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      rd_en,
  input  logic [LANES-1:0][7:0] rd_addr,
  output logic [63:0]           rd_data,
  input  logic                  sol_en,
  input  logic                  sol_we,
  input  logic [7:0]            sol_addr,
  input  logic [63:0]           sol_wdata,
  output logic [63:0]           sol_rdata,
  input  logic                  cfg_en,
  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  input  logic [63:0]           cfg_wdata,
  output logic [63:0]           cfg_rdata,
  input  logic                  rep_en,
  input  logic [7:0]            rep_addr,
  output logic [63:0]           rep_rdata
);

  // REQUEST SELECT
  // Slice control runs one requester class at a time, so the priority only settles a fault.
  logic       lane_active;
  logic [7:0] lane_address;
  logic       sol_active;
  logic       cfg_active;
  logic       rep_active;

  always_comb begin
    lane_address = 8'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_en[lane]) begin
        lane_address = lane_address | rd_addr[lane];
      end
    end
  end

  assign lane_active = |rd_en;
  assign sol_active = sol_en && !lane_active;
  assign cfg_active = cfg_en && !lane_active && !sol_en;
  assign rep_active = rep_en && !lane_active && !sol_en && !cfg_en;

  // CORRECTIONS MEMORY
  logic        memory_ce;
  logic        memory_we;
  logic [7:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;

  assign memory_ce = lane_active || sol_active || cfg_active || rep_active;
  assign memory_we = (sol_active && sol_we) || (cfg_active && cfg_we);

  always_comb begin
    memory_address = rep_addr;
    memory_wdata = cfg_wdata;
    if (lane_active) begin
      memory_address = lane_address;
    end
    else if (sol_active) begin
      memory_address = sol_addr;
      memory_wdata = sol_wdata;
    end
    else if (cfg_active) begin
      memory_address = cfg_addr;
    end
  end

  sram_256x64 u_corr (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // READ DATA
  // One register serves every requester. It loads only after a read, because the macro output is unknown otherwise.
  logic        read_pending;
  logic [63:0] read_data;
  logic        read_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= memory_ce && !memory_we;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= memory_rdata;
  end

  assign rd_data = read_data;
  assign sol_rdata = read_data;
  assign cfg_rdata = read_data;
  assign rep_rdata = read_data;

endmodule
