// Memory BIST controller

module mtgp_bist #(
    parameter int MACROS = 9
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              start,
    output logic              running,
    output logic              done,
    output logic              failed,
    output logic [MACROS-1:0] fail_result,
    output logic              bist_mode,
    output logic              bist_ce,
    output logic              bist_we,
    output logic [7:0]        bist_addr,
    output logic              bist_data,
    output logic [2:0]        bist_background,
    output logic              bist_check,
    output logic              bist_expect,
    output logic              bist_clear,
    input  logic [MACROS-1:0] macro_fail
);

    // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0),
    // repeated over the solid background and seven stripe backgrounds
    typedef enum logic [1:0] {
        BIST_IDLE,
        BIST_CLEAR,
        BIST_MARCH,
        BIST_DRAIN
    } bist_state_t;

    bist_state_t state_q;
    logic [2:0]  element_q;
    logic [7:0]  count_q;
    logic        second_q;
    logic [1:0]  drain_q;
    logic [2:0]  background_q;
    logic        drained;
    logic        single_op;
    logic        descending;
    logic        op_write;
    logic        op_value;
    logic        step_last;
    logic        finish;

    // decode the current operation
    assign single_op  = (element_q == 3'd0) || (element_q == 3'd5);
    assign descending = (element_q == 3'd3) || (element_q == 3'd4);
    assign op_write   = (element_q == 3'd0) || second_q;

    always_comb begin
        case (element_q)
            3'd1: op_value = second_q;
            3'd2: op_value = ~second_q;
            3'd3: op_value = second_q;
            3'd4: op_value = ~second_q;
            default: op_value = 1'b0;
        endcase
    end

    assign step_last = single_op | second_q;
    assign bist_background = background_q;
    assign drained   = (state_q == BIST_DRAIN) && (drain_q == 2'd3);
    assign finish    = drained && (background_q == 3'd7);

    // walk the elements
    always_ff @(posedge clk) begin
        if (rst) begin
            state_q   <= BIST_IDLE;
            element_q <= 3'd0;
            count_q   <= 8'd0;
            second_q  <= 1'b0;
            drain_q   <= 2'd0;
            background_q <= 3'd0;
        end else begin
            case (state_q)
                BIST_IDLE:
                    if (start)
                        state_q <= BIST_CLEAR;
                BIST_CLEAR: begin
                    state_q      <= BIST_MARCH;
                    element_q    <= 3'd0;
                    count_q      <= 8'd0;
                    second_q     <= 1'b0;
                    background_q <= 3'd0;
                end
                BIST_MARCH: begin
                    second_q <= ~step_last;
                    if (step_last) begin
                        count_q <= count_q + 8'd1;
                        if (count_q == 8'd255) begin
                            element_q <= element_q + 3'd1;
                            if (element_q == 3'd5) begin
                                state_q <= BIST_DRAIN;
                                drain_q <= 2'd0;
                            end
                        end
                    end
                end
                // Change the background only once the last reads have been compared.
                BIST_DRAIN: begin
                    drain_q <= drain_q + 2'd1;
                    if (finish) begin
                        state_q <= BIST_IDLE;
                    end else if (drained) begin
                        state_q      <= BIST_MARCH;
                        element_q    <= 3'd0;
                        background_q <= background_q + 3'd1;
                    end
                end
                default:
                    state_q <= BIST_IDLE;
            endcase
        end
    end

    // drive the macros from registers
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_mode   <= 1'b0;
            bist_ce     <= 1'b0;
            bist_we     <= 1'b0;
            bist_clear  <= 1'b0;
            bist_check  <= 1'b0;
        end else begin
            bist_mode   <= ((state_q != BIST_IDLE) && !finish) || start;
            bist_ce     <= state_q == BIST_MARCH;
            bist_we     <= (state_q == BIST_MARCH) && op_write;
            bist_clear  <= state_q == BIST_CLEAR;
            bist_check  <= bist_ce && !bist_we;
        end
    end

    always_ff @(posedge clk) begin
        bist_addr   <= descending ? ~count_q : count_q;
        bist_data   <= op_value;
        bist_expect <= bist_data;
    end

    // record the result
    always_ff @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            done        <= 1'b0;
            failed      <= 1'b0;
            fail_result <= '0;
        end else if (state_q == BIST_IDLE && start) begin
            running     <= 1'b1;
            done        <= 1'b0;
            failed      <= 1'b0;
            fail_result <= '0;
        end else if (finish) begin
            running     <= 1'b0;
            done        <= 1'b1;
            failed      <= |macro_fail;
            fail_result <= macro_fail;
        end
    end

endmodule
