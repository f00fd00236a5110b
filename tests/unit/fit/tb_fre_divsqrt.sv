// Testbench of fre_divsqrt against DIVA and SQRT vectors from the reference model.
module tb_fre_divsqrt;

    logic        clk;
    logic        rst_n;
    logic        execute_valid;
    logic [4:0]  execute_op;
    logic [4:0]  execute_rd;
    logic [15:0] execute_imm;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [63:0] accumulator;
    logic        busy;
    logic        result_valid;
    logic [4:0]  result_address;
    logic [31:0] result_data;
    logic        result_taken;

    fre_divsqrt dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .execute_valid  (execute_valid),
        .execute_op     (execute_op),
        .execute_rd     (execute_rd),
        .execute_imm    (execute_imm),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .accumulator    (accumulator),
        .busy           (busy),
        .result_valid   (result_valid),
        .result_address (result_address),
        .result_data    (result_data),
        .result_taken   (result_taken)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    localparam int OP_DIVA = 19;

    int          file;
    int          passed;
    int          failed;
    int          op;
    int          rd;
    int          cycles;
    int          worst_divide;
    int          worst_root;
    logic [63:0] numerator;
    logic [31:0] divisor;
    logic [31:0] shift;
    logic [15:0] immediate;
    logic [31:0] expected;
    string       directory;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/unit/fit";
        end
        file = $fopen({directory, "/divsqrt_vectors.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/divsqrt_vectors.txt", directory);
        end
        passed        = 0;
        failed        = 0;
        worst_divide  = 0;
        worst_root    = 0;
        rst_n         = 1'b0;
        execute_valid = 1'b0;
        execute_op    = '0;
        execute_rd    = '0;
        execute_imm   = '0;
        operand_a     = '0;
        operand_b     = '0;
        accumulator   = '0;
        result_taken  = 1'b0;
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
            void'($fscanf(file, "%h %h %h %h %d %h", numerator, divisor, shift, immediate, rd, expected));

            // The accumulator is offered only in the cycle after the start, as the MAC would.
            execute_valid = 1'b1;
            execute_op    = 5'(op);
            execute_rd    = 5'(rd);
            execute_imm   = immediate;
            operand_a     = divisor;
            operand_b     = shift;
            accumulator   = 64'({$urandom, $urandom});
            #1;
            if (!busy) begin
                $fatal(1, "divider not busy in its start cycle");
            end
            @(negedge clk);
            execute_valid = 1'b0;
            execute_op    = 5'($urandom);
            execute_imm   = 16'($urandom);
            operand_a     = $urandom;
            operand_b     = $urandom;
            accumulator   = numerator;
            if (!busy) begin
                $fatal(1, "divider not busy after its start");
            end
            cycles = 1;
            @(negedge clk);
            accumulator = 64'({$urandom, $urandom});
            while (!result_valid) begin
                @(negedge clk);
                cycles++;
                if (cycles > 100) begin
                    $fatal(1, "divider did not finish");
                end
            end
            if (op == OP_DIVA && cycles > worst_divide) begin
                worst_divide = cycles;
            end
            if (op != OP_DIVA && cycles > worst_root) begin
                worst_root = cycles;
            end

            // The result must wait for the write port.
            repeat ($urandom_range(0, 2)) @(negedge clk);
            if (result_data !== expected || result_address !== 5'(rd)) begin
                $display("MISMATCH op %0d acc %h divisor %h shift %h imm %h: got %h r%0d, expected %h r%0d",
                         op, numerator, divisor, shift, immediate, result_data, result_address, expected, rd);
                failed++;
            end else begin
                passed++;
            end
            result_taken = 1'b1;
            @(negedge clk);
            result_taken = 1'b0;
            if (result_valid || busy) begin
                $fatal(1, "divider still busy after its result was taken");
            end
        end

        $display("FIGURE divide_cycles %0d", worst_divide);
        $display("FIGURE sqrt_cycles %0d", worst_root);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1, "fre_divsqrt unit test failed");
        end
        $finish;
    end

endmodule
