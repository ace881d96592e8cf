// Report collector: round-robin over the slices' reports, adding the slice number and rms EVM.
module report_collector (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             rst_n,

    // Slice reports
    input  logic [5:0]       rpt_valid,
    output logic [5:0]       rpt_ready,
    input  logic [5:0][63:0] rpt_data,
    input  logic [5:0]       rpt_last,

    // Results
    output logic             res_tvalid,
    input  logic             res_tready,
    output logic [63:0]      res_tdata,
    output logic             res_tlast,
    output logic             res_tuser
);

    typedef enum logic [2:0] {
        IDLE,
        HEADER,
        HEADER_OUT,
        USER,
        EVM,
        BEAT_A_OUT,
        BEAT_B_OUT
    } state_t;

    state_t      state;
    logic [2:0]  current;
    logic [2:0]  wanted;
    logic [1:0]  count;
    logic        push;
    logic [63:0] push_data;
    logic        push_last;
    logic        push_header;
    logic        space;

    // ROUND ROBIN
    // later marks the slices after the one served last, so the first
    // waiting slice among them wins, and otherwise the first waiting one.
    logic [5:0] later;
    logic [5:0] waiting_later;
    logic [2:0] pick;

    function automatic logic [2:0] first_set(input logic [5:0] bits);
        first_set = 3'd0;
        for (int index = 5; index >= 0; index--) begin
            if (bits[index]) begin
                first_set = 3'(index);
            end
        end
    endfunction

    assign waiting_later = rpt_valid & later;
    assign pick = (|waiting_later) ? first_set(waiting_later) : first_set(rpt_valid);

    // INPUT STAGE
    // rpt_ready is one-hot on the served slice and falls with the last beat
    // of the group (header, or the four beats of a user).
    logic        taken;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;

    assign taken = |(rpt_valid & rpt_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= taken;
        end
    end

    logic [63:0] offered_data;
    logic        offered_last;

    always_comb begin
        offered_data = 64'd0;
        offered_last = 1'b0;
        for (int slice = 0; slice < 6; slice++) begin
            offered_data = offered_data | (rpt_data[slice] & {64{rpt_ready[slice]}});
            offered_last = offered_last | (rpt_last[slice] & rpt_ready[slice]);
        end
    end

    // The input register is clocked while a slice is served rather than on
    // each taken beat, because rpt_valid arrives from the slice too late for
    // a gate enable. Beats are read only with beat_valid or after rpt_ready
    // has fallen, so the words loaded between beats are never used.
    logic input_clk;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (|rpt_ready),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        beat_data <= offered_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_last <= 1'b0;
        end else if (taken) begin
            beat_last <= offered_last;
        end
    end

    // USER BEATS
    logic [63:0] beat_a;
    logic [63:16] beat_b;
    logic [47:0] error_power;
    logic        evm_start;
    logic        evm_done;
    logic [15:0] evm;
    logic        zero_reference;

    logic user_beat;
    logic beat_a_clk;
    logic beat_b_clk;
    logic error_clk;

    assign user_beat = state == USER && beat_valid;

    clock_gate u_beat_a_gate (
        .clk         (clk),
        .enable      (user_beat && count == 2'd0),
        .test_enable (scan_en),
        .gated_clk   (beat_a_clk)
    );

    clock_gate u_beat_b_gate (
        .clk         (clk),
        .enable      (user_beat && count == 2'd1),
        .test_enable (scan_en),
        .gated_clk   (beat_b_clk)
    );

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (user_beat && count == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge beat_a_clk) begin
        beat_a <= beat_data;
    end

    always_ff @(posedge beat_b_clk) begin
        beat_b <= beat_data[63:16];
    end

    always_ff @(posedge error_clk) begin
        error_power <= beat_data[47:0];
    end

    // The reference beat stays in the input stage while the unit runs.
    assign evm_start = user_beat && count == 2'd3;

    evm_divsqrt u_evm (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .start           (evm_start),
        .error_power     (error_power),
        .reference_power (beat_data[47:0]),
        .done            (evm_done),
        .evm             (evm),
        .zero_reference  (zero_reference)
    );

    // PACKET SEQUENCE
    // The registers that sample rpt_valid stay on clk, because it arrives
    // from the slice too late for a gate enable. The round-robin mark and
    // the beat count change only away from IDLE.
    logic sequence_clk;

    clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (state != IDLE || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
        if (!rst_n) begin
            later <= 6'd0;
            count <= 2'd0;
        end else begin
            if (user_beat) begin
                count <= count + 2'd1;
            end
            if (space && beat_last && (state == HEADER_OUT || state == BEAT_B_OUT)) begin
                later <= 6'b111110 << current;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            current <= 3'd0;
            wanted <= 3'd0;
            rpt_ready <= 6'd0;
        end else begin
            if (taken) begin
                wanted <= wanted - 3'd1;
            end
            if (taken && wanted == 3'd1) begin
                rpt_ready <= 6'd0;
            end

            case (state)
                IDLE: begin
                    if (|rpt_valid) begin
                        current <= pick;
                        wanted <= 3'd1;
                        rpt_ready <= 6'd1 << pick;
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    if (beat_valid) begin
                        state <= HEADER_OUT;
                    end
                end

                HEADER_OUT: begin
                    if (space && beat_last) begin
                        state <= IDLE;
                    end else if (space) begin
                        wanted <= 3'd4;
                        rpt_ready <= 6'd1 << current;
                        state <= USER;
                    end
                end

                USER: begin
                    if (evm_start) begin
                        state <= EVM;
                    end
                end

                EVM: begin
                    if (evm_done) begin
                        state <= BEAT_A_OUT;
                    end
                end

                BEAT_A_OUT: begin
                    if (space) begin
                        state <= BEAT_B_OUT;
                    end
                end

                default: begin
                    if (space && beat_last) begin
                        state <= IDLE;
                    end else if (space) begin
                        wanted <= 3'd4;
                        rpt_ready <= 6'd1 << current;
                        state <= USER;
                    end
                end
            endcase
        end
    end

    always_comb begin
        case (state)
            HEADER_OUT: push_data = {beat_data[63:56], current, beat_data[52:0]};
            BEAT_A_OUT: push_data = beat_a | {12'd0, zero_reference, 51'd0};
            default: push_data = {beat_b[63:16], evm};
        endcase
    end

    assign push = space && (state == HEADER_OUT || state == BEAT_A_OUT || state == BEAT_B_OUT);
    assign push_last = state != BEAT_A_OUT && beat_last;
    assign push_header = state == HEADER_OUT;

    // OUTPUT STAGE
    // res_tready only steers the output registers, through the same
    // two-entry scheme as the west skid buffers.
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        skid_header;
    logic        advance;

    assign space = !skid_valid;
    assign advance = !res_tvalid || res_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            res_tvalid <= skid_valid || push;
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    // The port registers follow res_tready on clk. The skid entry is
    // clocked only by a push, which covers every word that it can hold.
    logic skid_clk;

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (push || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge clk) begin
        if (advance) begin
            res_tdata <= skid_valid ? skid_data : push_data;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= push_data;
    end

    // The last and header flags are reset, so that they are never unknown.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_tlast <= 1'b0;
            res_tuser <= 1'b0;
        end else if (advance) begin
            res_tlast <= skid_valid ? skid_last : push_last;
            res_tuser <= skid_valid ? skid_header : push_header;
        end
    end

    always_ff @(posedge skid_clk) begin
        if (!rst_n) begin
            skid_last <= 1'b0;
            skid_header <= 1'b0;
        end else begin
            skid_last <= push_last;
            skid_header <= push_header;
        end
    end

endmodule
