// Integer ALU and branch compare of the fit cluster.
module fre_alu (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        execute_valid,
    input  logic [4:0]  execute_op,
    input  logic [4:0]  execute_rd,
    input  logic [15:0] execute_imm,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] external_value,   // EXT source or PT point
    output logic        less,
    output logic        equal,
    output logic        result_valid,
    output logic [4:0]  result_address,
    output logic [31:0] result_data
);

    localparam logic [4:0] OP_LI   = 5'd1;
    localparam logic [4:0] OP_ADD  = 5'd2;
    localparam logic [4:0] OP_SUB  = 5'd3;
    localparam logic [4:0] OP_ADDI = 5'd4;
    localparam logic [4:0] OP_SLLI = 5'd5;
    localparam logic [4:0] OP_SRAI = 5'd6;
    localparam logic [4:0] OP_SRAR = 5'd7;
    localparam logic [4:0] OP_ABS  = 5'd8;
    localparam logic [4:0] OP_OR   = 5'd9;
    localparam logic [4:0] OP_MAX  = 5'd10;
    localparam logic [4:0] OP_BLEN = 5'd11;
    localparam logic [4:0] OP_RND  = 5'd12;
    localparam logic [4:0] OP_EXT  = 5'd21;
    localparam logic [4:0] OP_PT   = 5'd22;

    logic [31:0] immediate;

    assign immediate = 32'(signed'(execute_imm));

    // COMPARE
    assign less  = $signed(operand_a) < $signed(operand_b);
    assign equal = operand_a == operand_b;

    // ADDER
    // ABS adds the ones' complement plus one for negative values, and RND adds one for
    // non-negative values before the halving, so both share the one 33-bit adder.
    logic [32:0] adder_x;
    logic [32:0] adder_y;
    logic        carry_in;
    logic [32:0] sum;

    always_comb begin
        adder_x  = {operand_a[31], operand_a};
        adder_y  = 33'd0;
        carry_in = 1'b0;
        case (execute_op)
            OP_ADD: begin
                adder_y = {operand_b[31], operand_b};
            end
            OP_SUB: begin
                adder_y  = ~{operand_b[31], operand_b};
                carry_in = 1'b1;
            end
            OP_ADDI: begin
                adder_y = {immediate[31], immediate};
            end
            OP_ABS: begin
                adder_x  = 33'd0;
                adder_y  = {operand_a[31], operand_a} ^ {33{operand_a[31]}};
                carry_in = operand_a[31];
            end
            OP_RND: begin
                carry_in = !operand_a[31];
            end
            default: begin
            end
        endcase
    end

    assign sum = adder_x + adder_y + 33'(carry_in);

    // SHIFTS
    logic [4:0]  right_amount;
    logic [31:0] left_shifted;
    logic [31:0] right_shifted;

    always_comb begin
        if (execute_op != OP_SRAR) begin
            right_amount = execute_imm[4:0];
        end else if (operand_b[31]) begin
            right_amount = 5'd0;
        end else if (operand_b[30:5] != '0) begin
            right_amount = 5'd31;
        end else begin
            right_amount = operand_b[4:0];
        end
    end

    assign left_shifted  = operand_a << execute_imm[4:0];
    assign right_shifted = $signed(operand_a) >>> right_amount;

    // BIT LENGTH
    logic [5:0] length;

    always_comb begin
        length = 6'd0;
        for (int i = 0; i < 31; i++) begin
            if (operand_a[i]) begin
                length = 6'(i + 1);
            end
        end
        if (operand_a[31]) begin
            length = 6'd32;
        end
    end

    // RESULT
    logic [31:0] value;

    always_comb begin
        case (execute_op)
            OP_LI:   value = immediate;
            OP_SLLI: value = left_shifted;
            OP_SRAI: value = right_shifted;
            OP_SRAR: value = right_shifted;
            OP_OR:   value = operand_a | operand_b;
            OP_MAX:  value = less ? operand_b : operand_a;
            OP_BLEN: value = 32'(length);
            OP_RND:  value = sum[32:1];
            OP_EXT:  value = external_value;
            OP_PT:   value = external_value;
            default: value = sum[31:0];
        endcase
    end

    logic writes;

    assign writes = execute_op inside {OP_LI, OP_ADD, OP_SUB, OP_ADDI, OP_SLLI, OP_SRAI, OP_SRAR, OP_ABS,
                                       OP_OR, OP_MAX, OP_BLEN, OP_RND, OP_EXT, OP_PT};

    // Write port 1 reads these only with result_valid, so they load only for a result
    logic result_clock_en;
    logic result_clk;

    assign result_clock_en = execute_valid && writes;

    fre_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_clock_en),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_address <= execute_rd;
        result_data    <= value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= result_clock_en;
        end
    end

endmodule
