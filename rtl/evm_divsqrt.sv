// Rms EVM unit: radix-4 division of error by reference power, then a digit-recurrence square root.
module evm_divsqrt (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        start,
    input  logic [47:0] error_power,
    input  logic [47:0] reference_power,
    output logic        done,
    output logic [15:0] evm,
    output logic        zero_reference
);

    typedef enum logic [1:0] {
        IDLE,
        PREPARE,
        DIVIDE,
        ROOT
    } state_t;

    state_t      state;
    logic [3:0]  step;
    logic [47:0] divisor;
    logic [49:0] divisor_triple;
    logic [47:0] remainder;
    logic [31:0] quotient;
    logic [17:0] root_remainder;

    // DIVISION STEP
    // The remainder stays below the divisor, so four times it fits 50 bits
    // and one of the three trial differences, or none, is taken.
    logic [49:0] shifted;
    logic [50:0] minus_one;
    logic [50:0] minus_two;
    logic [50:0] minus_three;

    assign shifted = {remainder, 2'b00};
    assign minus_one = {1'b0, shifted} - {3'd0, divisor};
    assign minus_two = {1'b0, shifted} - {2'd0, divisor, 1'b0};
    assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

    // ROOT STEP
    logic [19:0] root_shifted;
    logic [20:0] root_trial;

    assign root_shifted = {root_remainder, quotient[31:30]};
    assign root_trial = {1'b0, root_shifted} - {3'd0, evm, 2'b01};

    // CLOCK GATES
    // The unit clock runs from start until done has fallen again. The
    // operand registers load only with start, because the unit samples its
    // operands on that edge alone.
    logic idle;
    logic take_operands;
    logic unit_enable;
    logic remainder_enable;
    logic iterate;
    logic unit_clk;
    logic divisor_clk;
    logic triple_clk;
    logic remainder_clk;
    logic iteration_clk;
    logic result_clk;

    assign idle = state == IDLE;
    assign take_operands = start && idle;
    assign unit_enable = start || !idle || done || !rst_n;
    assign remainder_enable = take_operands || state == DIVIDE;
    assign iterate = state == DIVIDE || state == ROOT;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (take_operands),
        .test_enable (scan_en),
        .gated_clk   (divisor_clk)
    );

    clock_gate u_triple_gate (
        .clk         (clk),
        .enable      (state == PREPARE),
        .test_enable (scan_en),
        .gated_clk   (triple_clk)
    );

    clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      (remainder_enable),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    clock_gate u_iteration_gate (
        .clk         (clk),
        .enable      (iterate),
        .test_enable (scan_en),
        .gated_clk   (iteration_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (!idle),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // CONTROL
    always_ff @(posedge unit_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            zero_reference <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= PREPARE;
                    end
                end

                PREPARE: begin
                    // A quotient of 2^32 or more saturates, and that
                    // includes a zero reference.
                    zero_reference <= divisor == 48'd0;
                    if (remainder >= divisor) begin
                        done <= 1'b1;
                        state <= IDLE;
                    end else begin
                        state <= DIVIDE;
                    end
                end

                DIVIDE: begin
                    if (step == 4'd0) begin
                        state <= ROOT;
                    end
                end

                default: begin
                    if (step == 4'd0) begin
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // DATAPATH
    always_ff @(posedge unit_clk) begin
        if (state == PREPARE) begin
            step <= 4'd15;
        end else begin
            step <= step - 4'd1;
        end
    end

    always_ff @(posedge divisor_clk) begin
        divisor <= reference_power;
    end

    always_ff @(posedge triple_clk) begin
        divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
    end

    always_ff @(posedge remainder_clk) begin
        if (idle) begin
            remainder <= error_power;
        end else if (!minus_three[50]) begin
            remainder <= minus_three[47:0];
        end else if (!minus_two[50]) begin
            remainder <= minus_two[47:0];
        end else if (!minus_one[50]) begin
            remainder <= minus_one[47:0];
        end else begin
            remainder <= shifted[47:0];
        end
    end

    always_ff @(posedge iteration_clk) begin
        if (state == DIVIDE) begin
            root_remainder <= 18'd0;
            if (!minus_three[50]) begin
                quotient <= {quotient[29:0], 2'd3};
            end else if (!minus_two[50]) begin
                quotient <= {quotient[29:0], 2'd2};
            end else if (!minus_one[50]) begin
                quotient <= {quotient[29:0], 2'd1};
            end else begin
                quotient <= {quotient[29:0], 2'd0};
            end
        end else begin
            quotient <= {quotient[29:0], 2'd0};
            if (!root_trial[20]) begin
                root_remainder <= root_trial[17:0];
            end else begin
                root_remainder <= root_shifted[17:0];
            end
        end
    end

    always_ff @(posedge result_clk) begin
        case (state)
            PREPARE: evm <= 16'hFFFF;
            DIVIDE: evm <= 16'd0;
            default: evm <= {evm[14:0], !root_trial[20]};
        endcase
    end

endmodule
