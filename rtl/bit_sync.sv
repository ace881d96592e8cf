// Two-flop synchronizer for a single bit.
module bit_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage;

    // No reset on purpose. Both stages flush during the edges that every
    // reset lasts, so the receiving logic sees the true level of the other
    // domain on its first cycle out of reset.
    always_ff @(posedge clk) begin
        stage <= d;
        q <= stage;
    end

endmodule
