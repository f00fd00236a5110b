// Search cluster testbench: every coarse and fine score against the reference model.
module search_tb;

    parameter int LANES = 8;

    localparam int FAIL          = 0;
    localparam int TYPE          = 1;
    localparam int COARSE_PEAK   = 2;
    localparam int CORNER        = 5;
    localparam int FINE_PEAK     = 7;
    localparam int RAY_CENTER    = 12;
    localparam int COARSE_SCORES = 16;
    localparam int FINE_SCORES   = 656;
    localparam int TIMEOUT       = 40000;

    logic clk = 1'b0;
    logic rst_sync_n = 1'b0;

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // DEVICE
    logic               start;
    logic [1:0]         template_type;
    logic               quarter_men;
    logic               quarter_ren;
    logic [7:0]         quarter_addr;
    logic [31:0]        quarter_dout;
    logic               coarse_tmpl_men;
    logic               coarse_tmpl_ren;
    logic [7:0]         coarse_tmpl_addr;
    logic [15:0]        coarse_tmpl_dout;
    logic               fine_tmpl_men;
    logic               fine_tmpl_ren;
    logic [8:0]         fine_tmpl_addr;
    logic [63:0]        fine_tmpl_dout;
    logic [3:0]         bank_men;
    logic               bank_ren;
    logic [8:0]         bank_addr;
    logic [3:0][63:0]   bank_dout;

    logic               search_begin;
    logic               search_fine;
    logic               template_valid;
    logic               template_last;
    logic signed [15:0] template_value;
    logic               sums_valid;
    logic               sums_offered;
    logic               hold_off;
    logic signed [29:0] sum_ti;
    logic [17:0]        sum_i;
    logic [25:0]        sum_ii;
    logic               sums_take;
    logic               search_abort;
    logic               corner_valid;
    logic [6:0]         corner_x;
    logic [6:0]         corner_y;

    logic               done;
    logic               failed;
    logic signed [16:0] peak_score;
    logic [15:0]        ray_center_x;
    logic [15:0]        ray_center_y;

    fre_corr #(.LANES(LANES)) u_corr (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .scan_en          (1'b0),
        .start            (start),
        .template_type    (template_type),
        .quarter_men      (quarter_men),
        .quarter_ren      (quarter_ren),
        .quarter_addr     (quarter_addr),
        .quarter_dout     (quarter_dout),
        .coarse_tmpl_men  (coarse_tmpl_men),
        .coarse_tmpl_ren  (coarse_tmpl_ren),
        .coarse_tmpl_addr (coarse_tmpl_addr),
        .coarse_tmpl_dout (coarse_tmpl_dout),
        .fine_tmpl_men    (fine_tmpl_men),
        .fine_tmpl_ren    (fine_tmpl_ren),
        .fine_tmpl_addr   (fine_tmpl_addr),
        .fine_tmpl_dout   (fine_tmpl_dout),
        .bank_men         (bank_men),
        .bank_ren         (bank_ren),
        .bank_addr        (bank_addr),
        .bank_dout        (bank_dout),
        .search_begin     (search_begin),
        .search_fine      (search_fine),
        .template_valid   (template_valid),
        .template_last    (template_last),
        .template_value   (template_value),
        .sums_valid       (sums_valid),
        .sum_ti           (sum_ti),
        .sum_i            (sum_i),
        .sum_ii           (sum_ii),
        .sums_take        (sums_take),
        .search_abort     (search_abort),
        .corner_valid     (corner_valid),
        .corner_x         (corner_x),
        .corner_y         (corner_y)
    );

    fre_score #(.LANES(LANES)) u_score (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .scan_en        (1'b0),
        .search_begin   (search_begin),
        .search_fine    (search_fine),
        .template_valid (template_valid),
        .template_last  (template_last),
        .template_value (template_value),
        .sums_valid     (sums_offered),
        .sum_ti         (sum_ti),
        .sum_i          (sum_i),
        .sum_ii         (sum_ii),
        .sums_take      (sums_take),
        .search_abort   (search_abort),
        .corner_valid   (corner_valid),
        .corner_x       (corner_x),
        .corner_y       (corner_y),
        .done           (done),
        .failed         (failed),
        .peak_score     (peak_score),
        .ray_center_x   (ray_center_x),
        .ray_center_y   (ray_center_y)
    );

    // MEMORIES
    search_memory #(.WORDS(256), .WIDTH(32)) u_quarter (
        .clk (clk), .men (quarter_men), .ren (quarter_ren), .addr (quarter_addr), .dout (quarter_dout)
    );

    search_memory #(.WORDS(256), .WIDTH(16)) u_coarse_tmpl (
        .clk (clk), .men (coarse_tmpl_men), .ren (coarse_tmpl_ren), .addr (coarse_tmpl_addr),
        .dout (coarse_tmpl_dout)
    );

    search_memory #(.WORDS(512), .WIDTH(64)) u_fine_tmpl (
        .clk (clk), .men (fine_tmpl_men), .ren (fine_tmpl_ren), .addr (fine_tmpl_addr),
        .dout (fine_tmpl_dout)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        search_memory #(.WORDS(512), .WIDTH(64)) u_bank (
            .clk (clk), .men (bank_men[b]), .ren (bank_ren), .addr (bank_addr), .dout (bank_dout[b])
        );
    end

    // CHECKS
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    // Requesters must drive zeros while idle, because the top level ORs them.
    always @(posedge clk) begin
        if (rst_sync_n) begin
            if (!quarter_men && (quarter_ren || quarter_addr != '0)) fail("quarter request not zero while idle");
            if (!coarse_tmpl_men && (coarse_tmpl_ren || coarse_tmpl_addr != '0)) fail("coarse template request not zero while idle");
            if (!fine_tmpl_men && (fine_tmpl_ren || fine_tmpl_addr != '0)) fail("fine template request not zero while idle");
            if (bank_men == 4'b0 && (bank_ren || bank_addr != '0)) fail("bank request not zero while idle");
            if (bank_men != 4'b0 && (!bank_ren || !$onehot(bank_men))) fail("bank read not one-hot");
            if (quarter_men != quarter_ren || coarse_tmpl_men != coarse_tmpl_ren || fine_tmpl_men != fine_tmpl_ren)
                fail("enable without read");
            if ($isunknown({quarter_men, coarse_tmpl_men, fine_tmpl_men, bank_men, done, corner_valid, sums_take}))
                fail("unknown control output");
        end
    end

    // Idle lanes are clock-gated: all of them outside a search, lanes 5 and up in fine passes.
    logic [LANES-1:0] lane_enable;

    for (genvar l = 0; l < LANES; l++) begin : g_enable
        assign lane_enable[l] = u_corr.g_lane[l].u_lane.enable;
    end

    always @(posedge clk) begin
        if (rst_sync_n && u_corr.hold_count == 4'd0) begin
            // sequencer phases 0 and 2: idle, or waiting for the coarse peak
            if (!u_corr.pipe_busy && (u_corr.phase == 2'd0 || u_corr.phase == 2'd2) && lane_enable != '0) begin
                fail("lane clock enabled outside a search");
            end
            if (u_corr.search_fine && (lane_enable >> 5) != '0) begin
                fail("idle lane clock enabled in a fine pass");
            end
        end
    end

    // SCORE MONITOR
    logic signed [16:0] coarse_seen [625];
    logic signed [16:0] fine_seen [25];
    int coarse_count;
    int fine_count;
    int stall_cycles;

    always @(posedge clk) begin
        if (u_score.score_valid) begin
            if (u_score.fine_q) begin
                if (fine_count < 25) fine_seen[fine_count] = u_score.score_d;
                fine_count++;
            end else begin
                if (coarse_count < 625) coarse_seen[coarse_count] = u_score.score_d;
                coarse_count++;
            end
        end
        if (u_corr.stall && !u_corr.fine_q) begin
            stall_cycles++;
        end
    end

    int                 cycle_count;
    logic signed [16:0] coarse_best;
    logic [4:0]         coarse_best_x;
    logic [4:0]         coarse_best_y;
    int                 corner_time;

    always @(posedge clk) begin
        if (corner_valid) begin
            coarse_best   = u_score.best;
            coarse_best_x = u_score.best_x;
            coarse_best_y = u_score.best_y;
            corner_time   = cycle_count;
        end
        cycle_count++;
    end

    // THROTTLE
    // With +throttle the score unit is kept from taking sums for random stretches, so that the
    // lanes must wait at the end of a pass.
    bit throttle = 1'b0;

    assign sums_offered = sums_valid && !hold_off;

    initial begin
        hold_off = 1'b0;
        if ($test$plusargs("throttle")) begin
            throttle = 1'b1;
            forever begin
                repeat ($urandom_range(20, 300)) @(negedge clk);
                hold_off = 1'b1;
                repeat ($urandom_range(1, 150)) @(negedge clk);
                hold_off = 1'b0;
            end
        end
    end

    // CASES
    logic [31:0] expect_words [1024];
    logic [31:0] case_words [1];
    string       folder;

    function automatic logic signed [16:0] expected_score(input int index);
        return expect_words[index][16:0];
    endfunction

    task automatic check_value(input string name, input int seen, input int wanted);
        if (seen != wanted) begin
            fail($sformatf("%s: %0d, expected %0d", name, seen, wanted));
        end
    endtask

    task automatic run_case(input int number);
        string path;
        int    started;
        int    waited;

        path = $sformatf("%s/case_%0d", folder, number);
        $readmemh({path, "/quarter.hex"}, u_quarter.contents);
        $readmemh({path, "/coarse.hex"}, u_coarse_tmpl.contents);
        $readmemh({path, "/fine.hex"}, u_fine_tmpl.contents);
        $readmemh({path, "/bank0.hex"}, g_bank[0].u_bank.contents);
        $readmemh({path, "/bank1.hex"}, g_bank[1].u_bank.contents);
        $readmemh({path, "/bank2.hex"}, g_bank[2].u_bank.contents);
        $readmemh({path, "/bank3.hex"}, g_bank[3].u_bank.contents);
        $readmemh({path, "/expect.hex"}, expect_words);
        if ($isunknown(expect_words[FINE_SCORES + 24])) begin
            fail($sformatf("case %0d: vectors missing in %s", number, path));
            return;
        end

        coarse_count  = 0;
        fine_count    = 0;
        stall_cycles  = 0;
        corner_time   = -1;
        coarse_best   = 'x;
        coarse_best_x = 'x;
        coarse_best_y = 'x;

        @(negedge clk);
        start         = 1'b1;
        template_type = expect_words[TYPE][1:0];
        @(negedge clk);
        start   = 1'b0;
        started = cycle_count;

        waited = 0;
        while (!done && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (!done) begin
            fail($sformatf("case %0d: no done within %0d cycles", number, TIMEOUT));
            return;
        end

        // outcome
        check_value($sformatf("case %0d failed", number), int'(failed), int'(expect_words[FAIL] != 0));
        check_value($sformatf("case %0d coarse scores", number), coarse_count,
                    (expect_words[FAIL] == 1) ? 0 : 625);
        check_value($sformatf("case %0d fine scores", number), fine_count,
                    (expect_words[FAIL] == 0) ? 25 : 0);

        if (expect_words[FAIL] != 1) begin
            for (int k = 0; k < 625 && k < coarse_count; k++) begin
                check_value($sformatf("case %0d coarse score (%0d,%0d)", number, k % 25, k / 25),
                            int'(coarse_seen[k]), int'(expected_score(COARSE_SCORES + k)));
            end
            check_value($sformatf("case %0d coarse peak", number), int'(coarse_best),
                        int'(expected_score(COARSE_PEAK)));
            check_value($sformatf("case %0d coarse peak x", number), int'(coarse_best_x),
                        int'(expect_words[COARSE_PEAK + 1]));
            check_value($sformatf("case %0d coarse peak y", number), int'(coarse_best_y),
                        int'(expect_words[COARSE_PEAK + 2]));
            check_value($sformatf("case %0d corner x", number), int'(corner_x), int'(expect_words[CORNER]));
            check_value($sformatf("case %0d corner y", number), int'(corner_y), int'(expect_words[CORNER + 1]));
        end

        if (expect_words[FAIL] == 0) begin
            for (int k = 0; k < 25 && k < fine_count; k++) begin
                check_value($sformatf("case %0d fine score (%0d,%0d)", number, k % 5, k / 5),
                            int'(fine_seen[k]), int'(expected_score(FINE_SCORES + k)));
            end
            check_value($sformatf("case %0d peak score", number), int'(peak_score),
                        int'(expected_score(FINE_PEAK)));
            check_value($sformatf("case %0d ray centre x", number), int'(ray_center_x),
                        int'(expect_words[RAY_CENTER]));
            check_value($sformatf("case %0d ray centre y", number), int'(ray_center_y),
                        int'(expect_words[RAY_CENTER + 1]));
        end

        if (stall_cycles != 0 && !throttle) begin
            fail($sformatf("case %0d: %0d lane stall cycles in the coarse search", number, stall_cycles));
        end

        if (throttle) begin
            $display("case %0d: %0d lane stall cycles from the throttle", number, stall_cycles);
        end else if (expect_words[FAIL] == 0) begin
            $display("case %0d: %0d cycles from start to done (coarse %0d, fine and subpixel %0d), peak %0d, centre (%0d, %0d)",
                     number, cycle_count - started, corner_time - started, cycle_count - corner_time,
                     peak_score, ray_center_x, ray_center_y);
        end else begin
            $display("case %0d: failed after %0d cycles, as expected", number, cycle_count - started);
        end
    endtask

    initial begin
        int count;

        start         = 1'b0;
        template_type = 2'd0;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/unit/search/vectors";
        end
        case_words[0] = 'x;
        $readmemh({folder, "/cases.hex"}, case_words);
        if ($isunknown(case_words[0]) || case_words[0] == 0) begin
            $fatal(1, "no cases in %s", folder);
        end
        count = int'(case_words[0]);

        repeat (5) @(negedge clk);
        rst_sync_n = 1'b1;
        repeat (5) @(negedge clk);

        for (int number = 0; number < count; number++) begin
            run_case(number);
        end

        if (errors != 0) begin
            $fatal(1, "SEARCH FAIL: %0d errors at LANES = %0d", errors, LANES);
        end
        $display("SEARCH PASS: %0d cases at LANES = %0d", count, LANES);
        $finish;
    end

endmodule
