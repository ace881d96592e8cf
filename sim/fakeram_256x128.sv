// Simulation model of the kit's 256x128 SRAM macro with plain overwrite on write.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The kit's own model merges a write into the old word (a bitwise OR), so
  // a word written twice reads wrong. This one overwrites, as the macro does.
  logic [127:0] memory [256];

  // An unknown write enable or address spoils the whole array, as in the kit's models.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
