// Two-entry skid buffer between a west bin port and its slice.
module bin_skid (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [15:0] in_tag,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data,
    output logic [15:0] out_tag
);

    logic        skid_valid;
    logic [63:0] skid_data;
    logic [15:0] skid_tag;
    logic        accept;
    logic        advance;

    assign accept = in_valid && in_ready;
    assign advance = !out_valid || out_ready;

    // CONTROL
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (advance) begin
                out_valid <= skid_valid || accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end

            // ready is the registered "skid entry free after this edge"
            in_ready <= advance || !(skid_valid || accept);
        end
    end

    // DATA
    // The output register stays on clk, because it loads with the slice's
    // bin_ready, which arrives too late for a gate enable. The skid entry is
    // clocked only when a word is taken, as every word that it holds is one.
    logic skid_clk;

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge clk) begin
        if (advance) begin
            out_data <= skid_valid ? skid_data : in_data;
            out_tag <= skid_valid ? skid_tag : in_tag;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
        skid_tag <= in_tag;
    end

endmodule
