// Four-state reset test of the top RTL: no control output or clock gate pin is unknown once the resets have acted.
module reset_top_tb;

  localparam int RESET_CYCLES = 4;   // pclk cycles, each about eleven of clk
  localparam int SETTLE_CYCLES = 2;  // both synchronizers assert at once, the outputs follow on the next edges
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  bit checking = 1'b0;
  int unknown_cycles[string];
  realtime first_unknown[string];
  int gate_pins;

  always #0.452 clk = ~clk;

  initial begin
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  logic [5:0] bin_ready;
  logic res_tvalid;
  logic res_tlast;
  logic res_tuser;
  logic apb_pready;
  logic apb_pslverr;

  katla_ula dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .bin_valid   (6'd0),
    .bin_ready   (bin_ready),
    .bin_data    (384'd0),
    .bin_tag     (96'd0),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b1),
    .res_tdata   (),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_pready  (apb_pready),
    .apb_prdata  (),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (28'd0),
    .scan_out    ()
  );

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      check_known("bin_ready", bin_ready);
      check_known("res_tvalid", res_tvalid);
      check_known("res_tlast", res_tlast);
      check_known("res_tuser", res_tuser);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
    end
  end

  function automatic void check_known(string name, logic [5:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_cycles[name]++;
    end
  endfunction

  // RESETS
  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Both, from X. The pins start unknown and fall after the first clk
    // edge, so that the synchronizers see a real falling edge.
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    clock_gate_watch::checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge pclk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge pclk);

    // core reset alone
    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge clk) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge pclk);

    // APB reset alone
    @(negedge pclk) presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge pclk);

    clock_gate_watch::checking = 1'b0;
    foreach (unknown_cycles[name]) begin
      $display("FAIL %s unknown in %0d cycles, first at %t", name, unknown_cycles[name], first_unknown[name]);
    end
    gate_pins = clock_gate_watch::report();
    if (unknown_cycles.size() > 0) begin
      $fatal(1, "reset: %0d control outputs were unknown", unknown_cycles.size());
    end
    if (clock_gate_watch::gates == 0) begin
      $fatal(1, "reset: no clock gate cell was found");
    end
    if (gate_pins > 0) begin
      $fatal(1, "reset: %0d pins of %0d clock gates were unknown", gate_pins, clock_gate_watch::gates);
    end
    $display("reset: control outputs and the pins of %0d clock gates known in every cycle after the first %0d of pclk",
             clock_gate_watch::gates, SETTLE_CYCLES);
    $finish;
  end

endmodule
