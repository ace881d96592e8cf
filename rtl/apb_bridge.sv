// Clock-domain bridge: four-phase request and acknowledge between pclk and clk.
module apb_bridge (
    // PCLK SIDE
    input  logic        pclk,
    input  logic        prst_n,
    input  logic        apb_start,
    input  logic        apb_write,
    input  logic        apb_window,
    input  logic [2:0]  apb_slice,
    input  logic        apb_space,
    input  logic [7:0]  apb_index,
    input  logic [63:0] apb_wdata,
    output logic        apb_done,
    output logic        apb_error,
    output logic [63:0] apb_rdata,
    output logic        apb_core_alive,

    // CLK SIDE
    input  logic        clk,
    input  logic        rst_n,
    output logic        core_request,
    output logic        core_write,
    output logic        core_window,
    output logic [2:0]  core_slice,
    output logic        core_space,
    output logic [7:0]  core_index,
    output logic [63:0] core_wdata,
    input  logic        core_done,
    input  logic        core_error,
    input  logic [63:0] core_rdata
);

    // Handshake and held fields. The req_* fields are loaded a cycle before
    // req rises and are stable while it is high; ack_* likewise with ack.
    logic        req;
    logic        req_write;
    logic        req_window;
    logic [2:0]  req_slice;
    logic        req_space;
    logic [7:0]  req_index;
    logic [63:0] req_wdata;
    logic        ack;
    logic        ack_error;
    logic [63:0] ack_rdata;
    logic        alive;

    // SYNCHRONIZERS
    logic req_seen;
    logic ack_seen;

    bit_sync u_sync_request (
        .clk (clk),
        .d   (req),
        .q   (req_seen)
    );

    bit_sync u_sync_acknowledge (
        .clk (pclk),
        .d   (ack),
        .q   (ack_seen)
    );

    bit_sync u_sync_alive (
        .clk (pclk),
        .d   (alive),
        .q   (apb_core_alive)
    );

    // PCLK SIDE
    logic waiting;

    always_ff @(posedge pclk) begin
        if (!prst_n) begin
            waiting <= 1'b0;
            req <= 1'b0;
            apb_done <= 1'b0;
            apb_error <= 1'b0;
            apb_rdata <= 64'd0;
        end else begin
            apb_done <= 1'b0;

            if (!waiting) begin
                if (apb_start && apb_core_alive) begin
                    waiting <= 1'b1;
                end else if (apb_start) begin
                    apb_done <= 1'b1;
                    apb_error <= 1'b1;
                    apb_rdata <= 64'd0;
                end
            end else if (req && ack_seen) begin
                waiting <= 1'b0;
                req <= 1'b0;
                apb_done <= 1'b1;
                apb_error <= ack_error;
                apb_rdata <= ack_rdata;
            end else begin
                // raise only after the previous acknowledge has fallen
                req <= !ack_seen;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (apb_start && !waiting) begin
            req_write <= apb_write;
            req_window <= apb_window;
            req_slice <= apb_slice;
            req_space <= apb_space;
            req_index <= apb_index;
            req_wdata <= apb_wdata;
        end
    end

    // CLK SIDE
    typedef enum logic [1:0] {
        IDLE,
        BUSY,
        ANSWER
    } core_state_t;

    core_state_t state;
    logic        refuse;

    // The handshake keeps running while the core is in reset, and answers
    // every request with an error. The APB side therefore needs no abort of
    // its own, which could race a request that the core has just taken.
    assign refuse = !rst_n && !ack && req_seen;

    always_ff @(posedge clk) begin
        core_request <= 1'b0;

        if (!rst_n) begin
            alive <= 1'b0;
            ack <= req_seen;
            state <= req_seen ? ANSWER : IDLE;
        end else begin
            alive <= 1'b1;

            case (state)
                IDLE: begin
                    if (req_seen) begin
                        core_request <= 1'b1;
                        state <= BUSY;
                    end
                end

                BUSY: begin
                    // An APB reset may drop the request meanwhile. The answer
                    // then raises ack for a few cycles only, well before the
                    // APB side is out of reset and can raise the next request.
                    if (core_done) begin
                        ack <= 1'b1;
                        state <= ANSWER;
                    end
                end

                default: begin
                    if (!req_seen) begin
                        ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (refuse) begin
            ack_error <= 1'b1;
            ack_rdata <= 64'd0;
        end else if (rst_n && state == BUSY && core_done) begin
            ack_error <= core_error;
            ack_rdata <= core_rdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && state == IDLE && req_seen) begin
            core_write <= req_write;
            core_window <= req_window;
            core_slice <= req_slice;
            core_space <= req_space;
            core_index <= req_index;
            core_wdata <= req_wdata;
        end
    end

endmodule
