// Job sequencer: runs bridge requests against the slices' configuration and control ports.
module job_sequencer (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             rst_n,

    // Bridge
    input  logic             request,
    input  logic             request_write,
    input  logic             request_window,
    input  logic [2:0]       request_slice,
    input  logic             request_space,
    input  logic [7:0]       request_index,
    input  logic [63:0]      request_wdata,
    output logic             done,
    output logic             error,
    output logic [63:0]      rdata,

    // Slice windows
    output logic [5:0]       cfg_valid,
    output logic             cfg_write,
    output logic             cfg_space,
    output logic [7:0]       cfg_addr,
    output logic [63:0]      cfg_wdata,
    input  logic [5:0]       cfg_done,
    input  logic [5:0]       cfg_error,
    input  logic [5:0][63:0] cfg_rdata,

    // Slice control and status
    output logic [5:0]       ctl_arm,
    output logic [15:0]      ctl_job_slot,
    input  logic [5:0]       ctl_capturing,
    input  logic [5:0]       ctl_held,
    input  logic [5:0]       ctl_analyzing,
    input  logic [5:0]       ctl_pending,
    input  logic [5:0]       ctl_armed,
    input  logic [5:0][15:0] ctl_held_slot,
    input  logic [5:0][15:0] ctl_last_slot,
    input  logic [5:0][15:0] ctl_job_slot_out,
    input  logic [5:0][15:0] ctl_drops,
    input  logic [5:0][15:0] ctl_releases,
    input  logic [5:0][15:0] ctl_tag_errors,
    input  logic [5:0][15:0] ctl_missed
);

    typedef enum logic [1:0] {
        IDLE,
        WINDOW,
        GATHER,
        REPLY
    } state_t;

    state_t state;

    // The bridge holds the request fields until the next request, so they
    // drive the slices' ports directly.
    assign cfg_write = request_write;
    assign cfg_space = request_space;
    assign cfg_addr = request_index;
    assign cfg_wdata = request_wdata;
    assign ctl_job_slot = request_wdata[15:0];

    // CLOCK GATES
    // The sequence clock runs from a request until done has fallen again.
    logic reply_write;
    logic sequence_enable;
    logic answer_enable;
    logic sequence_clk;
    logic answer_clk;
    logic status_clk;

    assign reply_write = state == IDLE && request && request_write && !request_window;
    assign sequence_enable = request || state != IDLE || done || !rst_n;
    assign answer_enable = reply_write || state == WINDOW || state == REPLY || !rst_n;

    clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (sequence_enable),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer_enable),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (state == GATHER),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    // ADDRESSED SLICE
    // Answers and status are picked by a one-hot register rather than by the
    // slice number, to keep the select off the wide multiplexers.
    logic [5:0]   target;
    logic [63:0]  window_answer;
    logic [116:0] status_answer;
    logic [116:0] status;

    always_ff @(posedge sequence_clk) begin
        if (state == IDLE) begin
            target <= 6'd1 << request_slice;
        end
    end

    always_comb begin
        window_answer = 64'd0;
        status_answer = 117'd0;
        for (int slice = 0; slice < 6; slice++) begin
            window_answer = window_answer | (cfg_rdata[slice] & {64{target[slice]}});
            status_answer = status_answer | ({ctl_armed[slice], ctl_pending[slice], ctl_analyzing[slice], ctl_held[slice],
                                              ctl_capturing[slice], ctl_held_slot[slice], ctl_last_slot[slice],
                                              ctl_job_slot_out[slice], ctl_drops[slice], ctl_releases[slice],
                                              ctl_tag_errors[slice], ctl_missed[slice]} & {117{target[slice]}});
        end
    end

    always_ff @(posedge status_clk) begin
        status <= status_answer;
    end

    logic [4:0]  flags;
    logic [15:0] held_slot;
    logic [15:0] last_slot;
    logic [15:0] job_slot;
    logic [15:0] drops;
    logic [15:0] releases;
    logic [15:0] tag_errors;
    logic [15:0] missed;

    assign {flags, held_slot, last_slot, job_slot, drops, releases, tag_errors, missed} = status;

    logic [31:0] register_word;

    always_comb begin
        case (request_index[2:0])
            3'd0: register_word = {held_slot, 11'd0, flags};
            3'd1: register_word = {job_slot, last_slot};
            3'd2: register_word = {releases, drops};
            3'd3: register_word = {missed, tag_errors};
            default: register_word = {15'd0, flags[4], job_slot};
        endcase
    end

    // SEQUENCE
    always_ff @(posedge sequence_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            cfg_valid <= 6'd0;
            ctl_arm <= 6'd0;
        end else begin
            done <= 1'b0;
            cfg_valid <= 6'd0;
            ctl_arm <= 6'd0;

            case (state)
                IDLE: begin
                    if (request && request_window) begin
                        cfg_valid <= 6'd1 << request_slice;
                        state <= WINDOW;
                    end else if (request && request_write) begin
                        ctl_arm <= 6'd1 << request_slice;
                        done <= 1'b1;
                    end else if (request) begin
                        state <= GATHER;
                    end
                end

                WINDOW: begin
                    if (|(cfg_done & target)) begin
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end

                GATHER: begin
                    state <= REPLY;
                end

                default: begin
                    done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // ANSWER
    // Only the addressed slice answers, so the window answer is loaded every
    // cycle and kept from the cycle of cfg_done.
    always_ff @(posedge answer_clk) begin
        if (!rst_n || reply_write) begin
            error <= 1'b0;
            rdata <= 64'd0;
        end else if (state == WINDOW) begin
            error <= |(cfg_error & target);
            rdata <= window_answer;
        end else begin
            error <= 1'b0;
            rdata <= {32'd0, register_word};
        end
    end

endmodule
