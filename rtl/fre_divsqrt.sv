// Iterative scaled divide of the accumulator and integer square root.
module fre_divsqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        execute_valid,
    input  logic [4:0]  execute_op,
    input  logic [4:0]  execute_rd,
    input  logic [15:0] execute_imm,
    input  logic [31:0] operand_a,      // divisor or radicand
    input  logic [31:0] operand_b,      // shift register
    input  logic [63:0] accumulator,    // sampled in the cycle after the start
    output logic        busy,
    output logic        result_valid,
    output logic [4:0]  result_address,
    output logic [31:0] result_data,
    input  logic        result_taken
);

    localparam logic [4:0] OP_DIVA = 5'd19;
    localparam logic [4:0] OP_SQRT = 5'd20;

    // The divide normalizes both operands, so that trunc(|N| * 2^s / |D|) becomes
    // floor(n / d) * 2^e with n in [2^63, 2^64) and d in [2^31, 2^32). The 33-bit quotient
    // n / d always exceeds 2^31, so any e >= 0 saturates and a negative e is a right shift.

    typedef enum logic [2:0] {
        IDLE,
        NUMERATOR,
        NORMALIZE,
        DIVIDE,
        ROOT,
        FINISH,
        HOLD
    } state_t;

    state_t     state;
    logic [4:0] count;
    logic       start_divide;
    logic       start_root;

    assign start_divide = execute_valid && execute_op == OP_DIVA;
    assign start_root   = execute_valid && execute_op == OP_SQRT;
    assign busy         = state != IDLE || start_divide || start_root;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            count        <= '0;
            result_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    count <= '0;
                    if (start_divide) begin
                        state <= NUMERATOR;
                    end else if (start_root) begin
                        state <= ROOT;
                    end
                end
                NUMERATOR: begin
                    state <= NORMALIZE;
                end
                NORMALIZE: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    count <= count + 5'd1;
                    if (count == 5'd16) begin
                        state <= FINISH;
                    end
                end
                ROOT: begin
                    count <= count + 5'd1;
                    if (count == 5'd7) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    state        <= HOLD;
                    result_valid <= 1'b1;
                end
                HOLD: begin
                    if (result_taken) begin
                        state        <= IDLE;
                        result_valid <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // OPERAND PREPARATION
    logic [6:0]  shift;
    logic [33:0] shift_sum;
    logic [31:0] divisor_magnitude;
    logic [4:0]  divisor_zeros;
    logic [63:0] numerator_magnitude;
    logic [5:0]  numerator_zeros;
    logic [63:0] numerator_normalized;

    // DIVA clamps reg + imm to -64..63
    assign shift_sum = 34'(signed'(operand_b)) + 34'(signed'(execute_imm));

    always_comb begin
        if (shift_sum[33] && shift_sum[32:6] != '1) begin
            shift = 7'h40;
        end else if (!shift_sum[33] && shift_sum[32:6] != '0) begin
            shift = 7'h3f;
        end else begin
            shift = shift_sum[6:0];
        end
    end

    logic [31:0] divisor_q;
    logic [63:0] numerator_q;
    logic [31:0] remainder_q;
    logic [33:0] quotient_q;
    logic [8:0]  exponent_q;
    logic        negative_q;
    logic        zero_q;

    assign divisor_magnitude   = divisor_q[31] ? -divisor_q : divisor_q;
    assign numerator_magnitude = accumulator[63] ? -accumulator : accumulator;

    always_comb begin
        divisor_zeros = 5'd0;
        for (int i = 0; i < 32; i++) begin
            if (divisor_magnitude[i]) begin
                divisor_zeros = 5'(31 - i);
            end
        end
    end

    always_comb begin
        numerator_zeros = 6'd0;
        for (int i = 0; i < 64; i++) begin
            if (numerator_q[i]) begin
                numerator_zeros = 6'(63 - i);
            end
        end
    end

    assign numerator_normalized = numerator_q << numerator_zeros;

    // DIVIDE STEPS, TWO A CYCLE
    logic [31:0] divide_remainder [3];
    logic [1:0]  divide_bits;

    assign divide_remainder[0] = remainder_q;

    for (genvar k = 0; k < 2; k++) begin : g_divide_step
        logic [32:0] trial;
        logic [32:0] difference;

        assign trial      = {divide_remainder[k], numerator_q[63 - k]};
        assign difference = trial - {1'b0, divisor_q};

        assign divide_bits[1 - k]      = !difference[32];
        assign divide_remainder[k + 1] = difference[32] ? trial[31:0] : difference[31:0];
    end

    // ROOT STEPS, TWO A CYCLE
    logic [18:0] root_remainder [3];
    logic [15:0] root [3];

    assign root_remainder[0] = remainder_q[18:0];
    assign root[0]           = quotient_q[15:0];

    for (genvar k = 0; k < 2; k++) begin : g_root_step
        logic [18:0] trial;
        logic [18:0] difference;

        assign trial      = {root_remainder[k][16:0], numerator_q[63 - 2 * k -: 2]};
        assign difference = trial - {1'b0, root[k], 2'b01};

        assign root[k + 1]           = {root[k][14:0], !difference[18]};
        assign root_remainder[k + 1] = difference[18] ? trial : difference;
    end

    // FINAL SCALING
    logic [8:0]  right_amount;
    logic [33:0] scaled;
    logic        overflow;
    logic [31:0] magnitude;
    logic [31:0] divide_result;

    assign right_amount = -exponent_q;
    assign scaled       = right_amount > 9'd33 ? 34'd0 : quotient_q >> right_amount[5:0];
    assign overflow     = !exponent_q[8] || scaled[33:31] != '0;
    assign magnitude    = scaled[31:0];

    always_comb begin
        if (zero_q) begin
            divide_result = 32'd0;
        end else if (negative_q) begin
            divide_result = overflow ? 32'h8000_0000 : -magnitude;
        end else begin
            divide_result = overflow ? 32'h7fff_ffff : magnitude;
        end
    end

    // DATAPATH
    logic datapath_enable;
    logic datapath_clk;
    logic is_root;

    assign datapath_enable = (state == IDLE && (start_divide || start_root)) || (state != IDLE && state != HOLD);

    fre_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (test_enable),
        .gated_clk   (datapath_clk)
    );

    always_ff @(posedge datapath_clk) begin
        case (state)
            IDLE: begin
                divisor_q      <= operand_a;
                numerator_q    <= {operand_a, 32'd0};
                remainder_q    <= '0;
                quotient_q     <= '0;
                exponent_q     <= {{2{shift[6]}}, shift};
                negative_q     <= operand_a[31];
                zero_q         <= start_root ? operand_a[31] : operand_a == '0;
                is_root        <= start_root;
                result_address <= execute_rd;
            end
            NUMERATOR: begin
                divisor_q   <= divisor_magnitude << divisor_zeros;
                numerator_q <= numerator_magnitude;
                exponent_q  <= exponent_q + 9'(divisor_zeros);
                negative_q  <= negative_q ^ accumulator[63];
                zero_q      <= zero_q || accumulator == '0;
            end
            NORMALIZE: begin
                remainder_q <= 32'(numerator_normalized[63:34]);
                numerator_q <= {numerator_normalized[33:0], 30'd0};
                exponent_q  <= exponent_q - 9'(numerator_zeros);
            end
            DIVIDE: begin
                remainder_q <= divide_remainder[2];
                numerator_q <= {numerator_q[61:0], 2'b00};
                quotient_q  <= {quotient_q[31:0], divide_bits};
            end
            ROOT: begin
                remainder_q <= 32'(root_remainder[2]);
                numerator_q <= {numerator_q[59:0], 4'd0};
                quotient_q  <= 34'(root[2]);
            end
            FINISH: begin
                if (is_root) begin
                    result_data <= zero_q ? 32'd0 : 32'(quotient_q[15:0]);
                end else begin
                    result_data <= divide_result;
                end
            end
            default: begin
            end
        endcase
    end

endmodule
