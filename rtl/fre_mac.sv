// Pipelined 24 x 24 multiply with a 64-bit accumulator for the fit cluster.
module fre_mac (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        execute_valid,
    input  logic [4:0]  execute_op,
    input  logic [4:0]  execute_rd,
    input  logic [5:0]  execute_shift,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    output logic [63:0] accumulator,
    output logic        result_valid,
    output logic [4:0]  result_address,
    output logic [31:0] result_data
);

    localparam logic [4:0] OP_MUL  = 5'd13;
    localparam logic [4:0] OP_MAC  = 5'd14;
    localparam logic [4:0] OP_MSU  = 5'd15;
    localparam logic [4:0] OP_LDA  = 5'd16;
    localparam logic [4:0] OP_RDA  = 5'd17;
    localparam logic [4:0] OP_RDAR = 5'd18;

    // STAGE 1: MULTIPLY
    logic is_multiply;
    logic is_load;
    logic is_read;
    logic stage1_valid;

    assign is_multiply  = execute_op == OP_MUL || execute_op == OP_MAC || execute_op == OP_MSU;
    assign is_load      = execute_op == OP_LDA;
    assign is_read      = execute_op == OP_RDA || execute_op == OP_RDAR;
    assign stage1_valid = execute_valid && (is_multiply || is_load || is_read);

    logic signed [23:0] multiplicand;
    logic signed [23:0] multiplier;
    logic signed [47:0] product;
    logic signed [47:0] term_d;
    logic [5:0]         shift_d;

    assign multiplicand = operand_a[23:0];
    assign multiplier   = operand_b[23:0];
    assign product      = 48'(multiplicand) * 48'(multiplier);
    assign term_d       = is_load ? 48'(signed'(operand_a)) : product;

    // RDAR clamps the register shift to 0..63
    always_comb begin
        if (execute_op == OP_RDA) begin
            shift_d = execute_shift;
        end else if (operand_b[31]) begin
            shift_d = 6'd0;
        end else if (operand_b[30:6] != '0) begin
            shift_d = 6'd63;
        end else begin
            shift_d = operand_b[5:0];
        end
    end

    logic stage1_clk;

    fre_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    logic signed [47:0] term_q;
    logic [5:0]         shift_q;
    logic [4:0]         stage2_rd;
    logic               stage2_accumulate;   // MAC or MSU
    logic               stage2_subtract;
    logic               stage2_read;         // RDA or RDAR
    logic               stage2_valid;

    always_ff @(posedge stage1_clk) begin
        term_q            <= term_d;
        shift_q           <= shift_d;
        stage2_rd         <= execute_rd;
        stage2_accumulate <= execute_op == OP_MAC || execute_op == OP_MSU;
        stage2_subtract   <= execute_op == OP_MSU;
        stage2_read       <= is_read;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    // STAGE 2: ACCUMULATE
    logic        accumulator_enable;
    logic        accumulator_clk;
    logic [63:0] base;
    logic [63:0] addend;
    logic [63:0] accumulator_q;

    assign accumulator_enable = stage2_valid && !stage2_read;
    assign base               = stage2_accumulate ? accumulator_q : 64'd0;
    assign addend             = 64'(term_q) ^ {64{stage2_subtract}};

    fre_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (accumulator_enable),
        .test_enable (test_enable),
        .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        accumulator_q <= base + addend + 64'(stage2_subtract);
    end

    assign accumulator = accumulator_q;

    // STAGE 2: READ WITH SATURATION
    logic signed [63:0] shifted;
    logic [31:0]        saturated;

    assign shifted = $signed(accumulator_q) >>> shift_q;

    always_comb begin
        if (shifted[63:31] == '0 || shifted[63:31] == '1) begin
            saturated = shifted[31:0];
        end else if (shifted[63]) begin
            saturated = 32'h8000_0000;
        end else begin
            saturated = 32'h7fff_ffff;
        end
    end

    logic read_valid;
    logic result_clk;

    assign read_valid = stage2_valid && stage2_read;

    fre_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_address <= stage2_rd;
        result_data    <= saturated;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= read_valid;
        end
    end

endmodule
