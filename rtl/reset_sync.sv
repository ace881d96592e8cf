// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic rst_n
);

    logic stage;

    // The only asynchronous reset in the design. Everything behind rst_n
    // uses it as a synchronous reset.
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage <= 1'b0;
            rst_n <= 1'b0;
        end else begin
            stage <= 1'b1;
            rst_n <= stage;
        end
    end

endmodule
