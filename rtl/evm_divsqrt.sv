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

    // CONTROL
    always_ff @(posedge clk) begin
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
    always_ff @(posedge clk) begin
        step <= step - 4'd1;

        case (state)
            IDLE: begin
                divisor <= reference_power;
                remainder <= error_power;
            end

            PREPARE: begin
                divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
                evm <= 16'hFFFF;
                step <= 4'd15;
            end

            DIVIDE: begin
                if (!minus_three[50]) begin
                    remainder <= minus_three[47:0];
                    quotient <= {quotient[29:0], 2'd3};
                end else if (!minus_two[50]) begin
                    remainder <= minus_two[47:0];
                    quotient <= {quotient[29:0], 2'd2};
                end else if (!minus_one[50]) begin
                    remainder <= minus_one[47:0];
                    quotient <= {quotient[29:0], 2'd1};
                end else begin
                    remainder <= shifted[47:0];
                    quotient <= {quotient[29:0], 2'd0};
                end
                evm <= 16'd0;
                root_remainder <= 18'd0;
            end

            default: begin
                if (!root_trial[20]) begin
                    root_remainder <= root_trial[17:0];
                    evm <= {evm[14:0], 1'b1};
                end else begin
                    root_remainder <= root_shifted[17:0];
                    evm <= {evm[14:0], 1'b0};
                end
                quotient <= {quotient[29:0], 2'd0};
            end
        endcase
    end

endmodule
