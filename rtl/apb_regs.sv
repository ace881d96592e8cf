// APB4 register block: identification, core status, window holding registers and bridge requests.
module apb_regs (
    input  logic        pclk,
    input  logic        prst_n,

    // APB4
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [15:2] paddr,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    output logic        pready,
    output logic [31:0] prdata,
    output logic        pslverr,

    // Bridge
    output logic        bridge_start,
    output logic        bridge_write,
    output logic        bridge_window,
    output logic [2:0]  bridge_slice,
    output logic        bridge_space,
    output logic [7:0]  bridge_index,
    output logic [63:0] bridge_wdata,
    input  logic        bridge_done,
    input  logic        bridge_error,
    input  logic [63:0] bridge_rdata,
    input  logic        core_alive
);

    localparam logic [31:0] IDENTITY = 32'h4B55_4C41;
    localparam logic [2:0]  SLICES = 3'd6;
    localparam logic [2:0]  JOB_INDEX = 3'd4;

    typedef enum logic [1:0] {
        IDLE,
        BRIDGE,
        FINISH
    } state_t;

    state_t      state;
    logic        psel_q;
    logic        penable_q;
    logic        pwrite_q;
    logic [15:2] paddr_q;
    logic [31:0] pwdata_q;
    logic [3:0]  pstrb_q;
    logic [31:0] write_hold;
    logic [31:0] read_hold;

    // PORT REGISTERS
    always_ff @(posedge pclk) begin
        if (!prst_n) begin
            psel_q <= 1'b0;
            penable_q <= 1'b0;
        end else begin
            psel_q <= psel;
            penable_q <= penable;
        end
    end

    always_ff @(posedge pclk) begin
        pwrite_q <= pwrite;
        paddr_q <= paddr;
        pwdata_q <= pwdata;
        pstrb_q <= pstrb;
    end

    // DECODE
    logic       access;
    logic       is_id;
    logic       is_core;
    logic       is_register;
    logic       is_window;
    logic [2:0] register_slice;
    logic [2:0] register_index;
    logic [2:0] window_slice;
    logic       window_high;
    logic       writable;
    logic       fault;
    logic       write_low;
    logic       read_high;

    assign access = psel_q && penable_q;

    assign register_slice = paddr_q[7:5];
    assign register_index = paddr_q[4:2];
    assign window_slice = paddr_q[14:12];
    assign window_high = paddr_q[2];

    assign is_id = paddr_q == 14'd0;
    assign is_core = paddr_q == 14'd1;
    assign is_register = paddr_q[15:8] == 8'h01 && register_slice < SLICES && register_index <= JOB_INDEX;
    assign is_window = paddr_q[15] && window_slice < SLICES;

    assign writable = is_window || (is_register && register_index == JOB_INDEX);
    assign fault = !(is_id || is_core || is_register || is_window) || (pwrite_q && (!writable || pstrb_q != 4'b1111));

    assign write_low = is_window && pwrite_q && !window_high;
    assign read_high = is_window && !pwrite_q && window_high;

    // BRIDGE REQUEST
    assign bridge_start = state == IDLE && access && !fault && !is_id && !is_core && !write_low && !read_high;
    assign bridge_write = pwrite_q;
    assign bridge_window = paddr_q[15];
    assign bridge_slice = paddr_q[15] ? window_slice : register_slice;
    assign bridge_space = paddr_q[11];
    assign bridge_index = paddr_q[15] ? paddr_q[10:3] : {5'd0, register_index};
    assign bridge_wdata = paddr_q[15] ? {pwdata_q, write_hold} : {32'd0, pwdata_q};

    // TRANSFER
    always_ff @(posedge pclk) begin
        if (!prst_n) begin
            state <= IDLE;
            pready <= 1'b0;
            prdata <= 32'd0;
            pslverr <= 1'b0;
            write_hold <= 32'd0;
            read_hold <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (access && !bridge_start) begin
                        pready <= 1'b1;
                        pslverr <= fault;
                        state <= FINISH;
                        if (fault) begin
                            prdata <= 32'd0;
                        end else if (is_id) begin
                            prdata <= IDENTITY;
                        end else if (is_core) begin
                            prdata <= {31'd0, core_alive};
                        end else if (read_high) begin
                            prdata <= read_hold;
                        end else begin
                            prdata <= 32'd0;
                            write_hold <= pwdata_q;
                        end
                    end else if (access) begin
                        state <= BRIDGE;
                    end
                end

                BRIDGE: begin
                    if (bridge_done) begin
                        pready <= 1'b1;
                        pslverr <= bridge_error;
                        prdata <= bridge_error ? 32'd0 : bridge_rdata[31:0];
                        state <= FINISH;
                        if (!bridge_error && paddr_q[15] && !pwrite_q) begin
                            read_hold <= bridge_rdata[63:32];
                        end
                    end
                end

                default: begin
                    // The registered access phase lasts two cycles past the
                    // ready cycle, so wait for penable to fall before the next.
                    pready <= 1'b0;
                    if (!penable_q) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
