// Testbench of fre_mac against op sequences from the reference model.
module tb_fre_mac;

    logic        clk;
    logic        rst_n;
    logic        execute_valid;
    logic [4:0]  execute_op;
    logic [4:0]  execute_rd;
    logic [5:0]  execute_shift;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [63:0] accumulator;
    logic        result_valid;
    logic [4:0]  result_address;
    logic [31:0] result_data;

    fre_mac dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .execute_valid  (execute_valid),
        .execute_op     (execute_op),
        .execute_rd     (execute_rd),
        .execute_shift  (execute_shift),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .accumulator    (accumulator),
        .result_valid   (result_valid),
        .result_address (result_address),
        .result_data    (result_data)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    localparam int OP_RDA  = 17;
    localparam int OP_RDAR = 18;

    // An op driven at one falling edge shows its accumulator and result at the second falling edge after.
    typedef struct {
        int          op;
        int          rd;
        logic [63:0] accumulator;
        logic [31:0] result;
    } expectation_t;

    expectation_t in_flight;
    bit           flight_valid;
    int           file;
    int           passed;
    int           failed;
    string        directory;

    task automatic check_due();
        if (flight_valid) begin
            if (accumulator !== in_flight.accumulator) begin
                $display("MISMATCH op %0d accumulator: got %h, expected %h", in_flight.op, accumulator,
                         in_flight.accumulator);
                failed++;
            end else if ((in_flight.op == OP_RDA || in_flight.op == OP_RDAR)
                         && (!result_valid || result_data !== in_flight.result
                             || result_address !== 5'(in_flight.rd))) begin
                $display("MISMATCH op %0d result: got %b %h r%0d, expected %h r%0d", in_flight.op, result_valid,
                         result_data, result_address, in_flight.result, in_flight.rd);
                failed++;
            end else begin
                passed++;
            end
        end
        if (!(flight_valid && (in_flight.op == OP_RDA || in_flight.op == OP_RDAR)) && result_valid) begin
            $display("MISMATCH result without an RDA or RDAR");
            failed++;
        end
    endtask

    task automatic step(bit issue, expectation_t next);
        @(negedge clk);
        check_due();
        in_flight    = next;
        flight_valid = issue;
    endtask

    initial begin
        int           op;
        int           gap;
        int           shift;
        logic [31:0]  a;
        logic [31:0]  b;
        expectation_t next;

        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/unit/fit";
        end
        file = $fopen({directory, "/mac_vectors.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/mac_vectors.txt", directory);
        end
        passed          = 0;
        failed          = 0;
        flight_valid    = 1'b0;
        rst_n           = 1'b0;
        execute_valid   = 1'b0;
        execute_op      = '0;
        execute_rd      = '0;
        execute_shift   = '0;
        operand_a       = '0;
        operand_b       = '0;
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
            void'($fscanf(file, "%h %h %d %d %d %h %h", a, b, shift, next.rd, gap, next.accumulator, next.result));
            next.op = op;
            repeat (gap) begin
                execute_valid = 1'b0;
                execute_op    = 5'($urandom);
                operand_a     = $urandom;
                operand_b     = $urandom;
                step(1'b0, next);
            end
            execute_valid = 1'b1;
            execute_op    = 5'(op);
            execute_rd    = 5'(next.rd);
            execute_shift = 6'(shift);
            operand_a     = a;
            operand_b     = b;
            step(1'b1, next);
        end
        execute_valid = 1'b0;
        step(1'b0, next);
        step(1'b0, next);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1, "fre_mac unit test failed");
        end
        $finish;
    end

endmodule
