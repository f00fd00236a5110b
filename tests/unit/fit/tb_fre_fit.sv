// Testbench of fre_fit against circle and transform vectors from the reference model.
module tb_fre_fit;

    logic             clk;
    logic             rst_n;
    logic             start_circle;
    logic [1:0]       slot;
    logic [15:0]      center_x;
    logic [15:0]      center_y;
    logic             point_valid;
    logic             point_ready;
    logic [9:0]       point_u;
    logic [9:0]       point_v;
    logic             points_done;
    logic             start_transform;
    logic [2:0]       slots;
    logic [3:0]       slot_failed;
    logic [3:0][11:0] origin_x;
    logic [3:0][11:0] origin_y;
    logic [3:0][19:0] nominal_x;
    logic [3:0][19:0] nominal_y;
    logic             done;
    logic             ok;
    logic [15:0]      center_x_out;
    logic [15:0]      center_y_out;
    logic [15:0]      radius;
    logic [21:0]      coef_a;
    logic [21:0]      coef_b;
    logic [21:0]      coef_c;
    logic [21:0]      coef_d;
    logic [19:0]      trans_x;
    logic [19:0]      trans_y;

    fre_fit dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .start_circle    (start_circle),
        .slot            (slot),
        .center_x        (center_x),
        .center_y        (center_y),
        .point_valid     (point_valid),
        .point_ready     (point_ready),
        .point_u         (point_u),
        .point_v         (point_v),
        .points_done     (points_done),
        .start_transform (start_transform),
        .slots           (slots),
        .slot_failed     (slot_failed),
        .origin_x        (origin_x),
        .origin_y        (origin_y),
        .nominal_x       (nominal_x),
        .nominal_y       (nominal_y),
        .done            (done),
        .ok              (ok),
        .center_x_out    (center_x_out),
        .center_y_out    (center_y_out),
        .radius          (radius),
        .coef_a          (coef_a),
        .coef_b          (coef_b),
        .coef_c          (coef_c),
        .coef_d          (coef_d),
        .trans_x         (trans_x),
        .trans_y         (trans_y)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    localparam int CIRCLE    = 1;
    localparam int TRANSFORM = 2;
    localparam int TIMEOUT   = 100000;

    int    file;
    int    passed;
    int    failed;
    int    seed;
    int    worst_point_cycles;
    int    worst_solve_cycles;
    int    worst_transform_cycles;
    longint point_cycles_total;
    int    point_intervals;
    string directory;

    int point_u_list [64];
    int point_v_list [64];

    // Edge sampler pacing: pace 0 offers every point at once, otherwise gaps average about pace cycles.
    function automatic int next_gap(int pace);
        if (pace == 0) begin
            return 0;
        end
        return $urandom_range(0, 2 * pace);
    endfunction

    task automatic check(string name, logic [31:0] actual, logic [31:0] expected, ref int errors);
        if (actual !== expected) begin
            $display("MISMATCH %s: got %h, expected %h", name, actual, expected);
            errors++;
        end
    endtask

    task automatic run_circle();
        int slot_index;
        int ray_x;
        int ray_y;
        int new_origin_x;
        int new_origin_y;
        int pace;
        int count;
        int expect_ok;
        int expect_x;
        int expect_y;
        int expect_radius;
        int index;
        int gap;
        int cycles;
        int last_transfer;
        int done_at;
        int errors;
        bit transfer;

        void'($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", slot_index, ray_x, ray_y, new_origin_x,
                      new_origin_y, pace, count, expect_ok, expect_x, expect_y, expect_radius));
        for (int i = 0; i < count; i++) begin
            void'($fscanf(file, "%d %d", point_u_list[i], point_v_list[i]));
        end

        // START
        @(negedge clk);
        start_circle          = 1'b1;
        slot                  = 2'(slot_index);
        center_x              = 16'(ray_x);
        center_y              = 16'(ray_y);
        origin_x[slot_index]  = 12'(new_origin_x);
        origin_y[slot_index]  = 12'(new_origin_y);
        points_done           = 1'b0;
        @(negedge clk);
        start_circle = 1'b0;
        slot         = 2'($urandom);
        center_x     = 16'($urandom);
        center_y     = 16'($urandom);

        // POINTS
        index         = 0;
        gap           = next_gap(pace);
        cycles        = 0;
        last_transfer = -1;
        done_at       = -1;
        points_done   = count == 0;
        while (done_at < 0) begin
            transfer = point_valid && point_ready;
            if (done) begin
                done_at = cycles;
            end
            @(negedge clk);
            cycles++;
            if (cycles > TIMEOUT) begin
                $fatal(1, "circle run did not finish");
            end
            if (transfer) begin
                if (pace == 0 && last_transfer >= 0 && index >= 2) begin
                    worst_point_cycles = cycles - last_transfer > worst_point_cycles ? cycles - last_transfer
                                                                                      : worst_point_cycles;
                    point_cycles_total += cycles - last_transfer;
                    point_intervals++;
                end
                last_transfer = cycles;
                index++;
                point_valid = 1'b0;
                point_u     = 10'($urandom);
                point_v     = 10'($urandom);
                gap         = next_gap(pace);
                if (index == count) begin
                    points_done   = 1'b1;
                    last_transfer = cycles;
                end
            end else if (!point_valid && index < count) begin
                if (gap == 0) begin
                    point_valid = 1'b1;
                    point_u     = 10'(point_u_list[index]);
                    point_v     = 10'(point_v_list[index]);
                end else begin
                    gap--;
                end
            end
        end
        if (count > 0 && done_at - last_transfer > worst_solve_cycles) begin
            worst_solve_cycles = done_at - last_transfer;
        end

        // RESULT
        errors = 0;
        check("circle ok", 32'(ok), 32'(expect_ok), errors);
        check("centre x", 32'(center_x_out), 32'(expect_x), errors);
        check("centre y", 32'(center_y_out), 32'(expect_y), errors);
        check("radius", 32'(radius), 32'(expect_radius), errors);
        if (errors != 0) begin
            $display("  in circle %0d of slot %0d with %0d points", passed + failed, slot_index, count);
            failed++;
        end else begin
            passed++;
        end
    endtask

    task automatic run_transform();
        int slot_count;
        int failed_mask;
        int nominal [8];
        int expect_ok;
        int expected [6];
        int cycles;
        int errors;

        void'($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", slot_count, failed_mask, nominal[0], nominal[1],
                      nominal[2], nominal[3], nominal[4], nominal[5], nominal[6], nominal[7], expect_ok));
        for (int i = 0; i < 6; i++) begin
            void'($fscanf(file, "%d", expected[i]));
        end

        @(negedge clk);
        start_transform = 1'b1;
        slots           = 3'(slot_count);
        slot_failed     = 4'(failed_mask);
        for (int s = 0; s < 4; s++) begin
            nominal_x[s] = 20'(nominal[2 * s]);
            nominal_y[s] = 20'(nominal[2 * s + 1]);
        end
        @(negedge clk);
        start_transform = 1'b0;
        slots           = 3'($urandom);
        slot_failed     = 4'($urandom);

        cycles = 1;
        while (!done) begin
            @(negedge clk);
            cycles++;
            if (cycles > TIMEOUT) begin
                $fatal(1, "transform run did not finish");
            end
        end
        if (cycles > worst_transform_cycles) begin
            worst_transform_cycles = cycles;
        end

        errors = 0;
        check("transform ok", 32'(ok), 32'(expect_ok), errors);
        check("a", 32'(coef_a), expected[0], errors);
        check("b", 32'(coef_b), expected[1], errors);
        check("tx", 32'(trans_x), expected[2], errors);
        check("c", 32'(coef_c), expected[3], errors);
        check("d", 32'(coef_d), expected[4], errors);
        check("ty", 32'(trans_y), expected[5], errors);
        if (errors != 0) begin
            $display("  in transform of %0d slots, failed mask %0h", slot_count, failed_mask);
            failed++;
        end else begin
            passed++;
        end
    endtask

    initial begin
        int command;

        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/unit/fit";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        file = $fopen({directory, "/fit_vectors.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/fit_vectors.txt", directory);
        end

        passed                 = 0;
        failed                 = 0;
        worst_point_cycles     = 0;
        worst_solve_cycles     = 0;
        worst_transform_cycles = 0;
        point_cycles_total     = 0;
        point_intervals        = 0;
        rst_n                  = 1'b0;
        start_circle           = 1'b0;
        start_transform        = 1'b0;
        point_valid            = 1'b0;
        points_done            = 1'b0;
        slot                   = '0;
        center_x               = '0;
        center_y               = '0;
        point_u                = '0;
        point_v                = '0;
        slots                  = '0;
        slot_failed            = '0;
        origin_x               = '0;
        origin_y               = '0;
        nominal_x              = '0;
        nominal_y              = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        forever begin
            if ($fscanf(file, "%d", command) != 1) begin
                $fatal(1, "vector file ends without its end mark");
            end
            if (command == CIRCLE) begin
                run_circle();
            end else if (command == TRANSFORM) begin
                run_transform();
            end else begin
                break;
            end
        end
        $fclose(file);

        if (point_intervals == 0) begin
            $fatal(1, "no back-to-back points were run, so the loop rate is unmeasured");
        end
        $display("FIGURE fit_point_cycles_worst %0d", worst_point_cycles);
        $display("FIGURE fit_point_cycles_mean %0.1f", real'(point_cycles_total) / point_intervals);
        $display("FIGURE fit_solve_cycles_worst %0d", worst_solve_cycles);
        $display("FIGURE fit_transform_cycles_worst %0d", worst_transform_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $fatal(1, "fre_fit unit test failed");
        end
        $finish;
    end

endmodule
