// Testbench of fre_alu against ALU vectors from the reference model.
module tb_fre_alu;

    logic        clk;
    logic        rst_n;
    logic        execute_valid;
    logic [4:0]  execute_op;
    logic [4:0]  execute_rd;
    logic [15:0] execute_imm;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic        less;
    logic        equal;
    logic        result_valid;
    logic [4:0]  result_address;
    logic [31:0] result_data;

    fre_alu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .execute_valid  (execute_valid),
        .execute_op     (execute_op),
        .execute_rd     (execute_rd),
        .execute_imm    (execute_imm),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .external_value (32'd0),
        .less           (less),
        .equal          (equal),
        .result_valid   (result_valid),
        .result_address (result_address),
        .result_data    (result_data)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    int          file;
    int          passed;
    int          failed;
    string       directory;

    initial begin
        int          op;
        int          rd;
        int          expected_less;
        int          expected_equal;
        logic [31:0] a;
        logic [31:0] b;
        logic [15:0] immediate;
        logic [31:0] expected;

        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/unit/fit";
        end
        file = $fopen({directory, "/alu_vectors.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/alu_vectors.txt", directory);
        end
        passed        = 0;
        failed        = 0;
        rst_n         = 1'b0;
        execute_valid = 1'b0;
        execute_op    = '0;
        execute_rd    = '0;
        execute_imm   = '0;
        operand_a     = '0;
        operand_b     = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        forever begin
            if ($fscanf(file, "%d", op) != 1) begin
                $fatal(1, "vector file ends without its end mark");
            end
            if (op == 0) begin
                break;
            end
            void'($fscanf(file, "%h %h %h %d %h %d %d", a, b, immediate, rd, expected, expected_less, expected_equal));
            execute_valid = 1'b1;
            execute_op    = 5'(op);
            execute_rd    = 5'(rd);
            execute_imm   = immediate;
            operand_a     = a;
            operand_b     = b;
            #1;
            if (less !== 1'(expected_less) || equal !== 1'(expected_equal)) begin
                $display("MISMATCH compare %h %h: got less %b equal %b", a, b, less, equal);
                failed++;
            end
            @(negedge clk);
            execute_valid = 1'b0;
            execute_op    = 5'($urandom);
            if (!result_valid || result_data !== expected || result_address !== 5'(rd)) begin
                $display("MISMATCH op %0d a %h b %h imm %h: got %b %h r%0d, expected %h r%0d", op, a, b, immediate,
                         result_valid, result_data, result_address, expected, rd);
                failed++;
            end else begin
                passed++;
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1, "fre_alu unit test failed");
        end
        $finish;
    end

endmodule
