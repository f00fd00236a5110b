// Testbench for the job sequencer with stand-ins for the units and the real result slice.
module tb_ctrl;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic rst_sync_n;
    logic port_clear_n;

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    fre_core_reset u_core_reset (
        .clk          (clk),
        .rst_n_in     (rst_n),
        .scan_mode    (1'b0),
        .mbist_rst_n  (),
        .port_clear_n (port_clear_n),
        .rst_n_out    (rst_sync_n),
        .clear_n      ()
    );

    // DESIGN UNDER TEST
    logic            start = 1'b0;
    logic [1:0]      slots_minus_one = '0;
    logic [3:0][1:0] template_type = '0;
    logic            busy;
    logic            job_done;
    logic            job_failed;
    logic            ingest_start;
    logic            hunt_board;
    logic            region_done = 1'b0;
    logic            framing_error = 1'b0;
    logic            mark_error = 1'b0;
    logic            search_start;
    logic [1:0]      search_type;
    logic            search_done = 1'b0;
    logic            search_failed = 1'b0;
    logic [16:0]     peak_score = '0;
    logic            edge_start;
    logic            circle_start;
    logic [1:0]      slot;
    logic            transform_start;
    logic [2:0]      slots;
    logic [3:0]      slot_failed;
    logic            fit_done = 1'b0;
    logic            fit_ok = 1'b0;
    logic [15:0]     fit_center_x = '0;
    logic [15:0]     fit_center_y = '0;
    logic [15:0]     fit_radius = '0;
    logic [21:0]     coef_a = '0;
    logic [21:0]     coef_b = '0;
    logic [21:0]     coef_c = '0;
    logic [21:0]     coef_d = '0;
    logic [19:0]     trans_x = '0;
    logic [19:0]     trans_y = '0;
    logic            beat_valid;
    logic            beat_ready;
    logic [63:0]     beat_data;
    logic            beat_error;
    logic            beat_first;
    logic            beat_last;
    logic            res_valid;
    logic            res_ready = 1'b0;
    logic [63:0]     res_data;
    logic            res_error;
    logic            res_first;
    logic            res_last;

    fre_ctrl u_ctrl (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .start             (start),
        .slots_minus_one   (slots_minus_one),
        .template_type     (template_type),
        .busy              (busy),
        .job_done          (job_done),
        .job_failed        (job_failed),
        .ingest_start      (ingest_start),
        .hunt_board        (hunt_board),
        .region_done       (region_done),
        .framing_error     (framing_error),
        .mark_error        (mark_error),
        .search_start      (search_start),
        .search_type       (search_type),
        .search_done       (search_done),
        .search_failed     (search_failed),
        .peak_score        (peak_score),
        .edge_start        (edge_start),
        .circle_start      (circle_start),
        .slot              (slot),
        .transform_start   (transform_start),
        .slots             (slots),
        .slot_failed       (slot_failed),
        .fit_done          (fit_done),
        .fit_ok            (fit_ok),
        .fit_center_x      (fit_center_x),
        .fit_center_y      (fit_center_y),
        .fit_radius        (fit_radius),
        .coef_a            (coef_a),
        .coef_b            (coef_b),
        .coef_c            (coef_c),
        .coef_d            (coef_d),
        .trans_x           (trans_x),
        .trans_y           (trans_y),
        .beat_valid        (beat_valid),
        .beat_ready        (beat_ready),
        .beat_data         (beat_data),
        .beat_error        (beat_error),
        .beat_first        (beat_first),
        .beat_last         (beat_last),
        .result_last_taken (res_valid & res_ready & res_last)
    );

    fre_results u_results (
        .clk        (clk),
        .clear_n    (port_clear_n),
        .scan_en    (1'b0),
        .beat_valid (beat_valid),
        .beat_ready (beat_ready),
        .beat_data  (beat_data),
        .beat_error (beat_error),
        .beat_first (beat_first),
        .beat_last  (beat_last),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_error  (res_error),
        .res_first  (res_first),
        .res_last   (res_last)
    );

    // CHECKING
    int errors = 0;

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            errors++;
            $error("%s", message);
        end
    endtask

    // JOB PLAN
    // Outcome of each slot: 0 measured, 1 framing error, 2 board mark, 3 flat template, 4 failed fit
    int          plan_outcome [4];
    logic [16:0] plan_score [4];
    logic [47:0] plan_circle [4];
    logic        plan_transform_ok;
    logic [63:0] plan_beat0;
    logic [63:0] plan_beat1;
    int          plan_slots;

    typedef struct packed {
        logic [63:0] data;
        logic        error;
        logic        first;
        logic        last;
    } beat_t;

    beat_t expected [$];
    logic  expected_failed;
    int    expected_ingests;
    logic [3:0] expected_mask;
    int    ingest_count;
    int    transform_count;

    function automatic logic [15:0] saturate(input logic [16:0] score);
        return (score == 17'd32768) ? 16'h7FFF : score[15:0];
    endfunction

    function automatic logic [16:0] random_score();
        int choice;
        choice = $urandom % 4;
        if (choice == 0) begin
            return 17'd32768;
        end else if (choice == 1) begin
            return -17'sd32768;
        end
        return 17'($signed($urandom % 65536) - 32768);
    endfunction

    task automatic plan_job(input int slot_count);
        logic abandon;
        logic any_failed;

        plan_slots = slot_count;
        expected.delete();
        abandon          = 1'b0;
        any_failed       = 1'b0;
        expected_ingests = 0;
        for (int s = 0; s < slot_count; s++) begin
            int draw;
            draw = $urandom % 20;
            plan_outcome[s] = (draw < 12) ? 0 : (draw < 14) ? 1 : (draw < 16 && s > 0) ? 2 : (draw < 18) ? 3 : 4;
            plan_score[s]   = random_score();
            plan_circle[s]  = {$urandom, 16'($urandom)};
            if (!abandon) begin
                expected_ingests++;
            end
            if (abandon || plan_outcome[s] != 0) begin
                expected.push_back('{data: 64'd0, error: 1'b1, first: s == 0, last: 1'b0});
                any_failed = 1'b1;
            end else begin
                expected.push_back('{data: {saturate(plan_score[s]), plan_circle[s]}, error: 1'b0, first: s == 0, last: 1'b0});
            end
            if (!abandon && plan_outcome[s] == 2) begin
                abandon = 1'b1;
            end
        end
        plan_transform_ok  = ($urandom % 5) != 0;
        plan_beat0         = {$urandom, $urandom};
        plan_beat1         = {$urandom, $urandom};
        expected_mask = '0;
        for (int s = 0; s < slot_count; s++) begin
            expected_mask[s] = expected[s].error;
        end
        if (!any_failed && slot_count > 1 && plan_transform_ok) begin
            expected.push_back('{data: plan_beat0, error: 1'b0, first: 1'b0, last: 1'b0});
            expected.push_back('{data: plan_beat1, error: 1'b0, first: 1'b0, last: 1'b1});
            expected_failed = 1'b0;
        end else begin
            expected.push_back('{data: 64'd0, error: 1'b1, first: 1'b0, last: 1'b0});
            expected.push_back('{data: 64'd0, error: 1'b1, first: 1'b0, last: 1'b1});
            expected_failed = 1'b1;
        end
    endtask

    // UNIT STAND-INS
    // Each answers its start after a random delay and holds its results until its next start, as the
    // real units do.
    int ingest_wait = -1;
    int search_wait = -1;
    int fit_wait = -1;
    int current_slot = 0;
    logic fit_transform = 1'b0;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            ingest_wait   <= -1;
            search_wait   <= -1;
            fit_wait      <= -1;
            region_done   <= 1'b0;
            framing_error <= 1'b0;
            mark_error    <= 1'b0;
            search_done   <= 1'b0;
            fit_done      <= 1'b0;
        end else begin
            region_done   <= 1'b0;
            framing_error <= 1'b0;
            mark_error    <= 1'b0;
            search_done   <= 1'b0;
            fit_done      <= 1'b0;

            if (ingest_start) begin
                check(busy && hunt_board == (slot == 2'd0), "ingest started outside a job or without the board hunt");
                current_slot = slot;
                ingest_count++;
                ingest_wait <= $urandom % 30;
            end else if (ingest_wait > 0) begin
                ingest_wait <= ingest_wait - 1;
            end else if (ingest_wait == 0) begin
                ingest_wait   <= -1;
                region_done   <= plan_outcome[current_slot] != 1 && plan_outcome[current_slot] != 2;
                framing_error <= plan_outcome[current_slot] == 1;
                mark_error    <= plan_outcome[current_slot] == 2;
            end

            if (search_start) begin
                check(search_type == template_type[current_slot] && slot == 2'(current_slot),
                      "search started with the wrong template type");
                search_wait <= $urandom % 30;
                peak_score  <= '0;
            end else if (search_wait > 0) begin
                search_wait <= search_wait - 1;
            end else if (search_wait == 0) begin
                search_wait   <= -1;
                search_done   <= 1'b1;
                search_failed <= plan_outcome[current_slot] == 3;
                peak_score    <= plan_score[current_slot];
            end

            if (circle_start || transform_start) begin
                check(!(circle_start && transform_start), "circle and transform started together");
                check(circle_start == edge_start, "edge sampler and circle fit not started together");
                if (circle_start) begin
                    check(slot == 2'(current_slot), "circle fit started for the wrong slot");
                end else begin
                    check(slots == 3'(plan_slots) && slot_failed == expected_mask,
                          $sformatf("transform started with slots %0d mask %b, expected %0d %b",
                                    slots, slot_failed, plan_slots, expected_mask));
                    transform_count++;
                end
                fit_transform <= transform_start;
                fit_wait      <= $urandom % 30;
                {fit_radius, fit_center_y, fit_center_x} <= '0;
                {trans_x, coef_b, coef_a} <= '0;
                {trans_y, coef_d, coef_c} <= '0;
            end else if (fit_wait > 0) begin
                fit_wait <= fit_wait - 1;
            end else if (fit_wait == 0) begin
                fit_wait <= -1;
                fit_done <= 1'b1;
                if (fit_transform) begin
                    fit_ok                    <= plan_transform_ok;
                    {trans_x, coef_b, coef_a} <= plan_beat0;
                    {trans_y, coef_d, coef_c} <= plan_beat1;
                end else begin
                    fit_ok                                   <= plan_outcome[current_slot] != 4;
                    {fit_radius, fit_center_y, fit_center_x} <= plan_circle[current_slot];
                end
            end
        end
    end

    // RESULT SINK
    int   ready_percent = 100;
    int   beats_seen = 0;

    always @(posedge clk) begin
        if (res_valid && res_ready) begin
            beats_seen++;
            if (expected.size() == 0) begin
                check(1'b0, "unexpected result beat");
            end else begin
                beat_t want;
                want = expected.pop_front();
                check(res_data == want.data && res_error == want.error && res_first == want.first && res_last == want.last,
                      $sformatf("beat %h error %b first %b last %b, expected %h %b %b %b", res_data, res_error,
                                res_first, res_last, want.data, want.error, want.first, want.last));
            end
        end
        res_ready <= ($urandom % 100) < ready_percent;
    end

    // STIMULUS
    task automatic run_job(input int slot_count);
        int cycles;
        slots_minus_one = 2'(slot_count - 1);
        template_type   = 8'($urandom);
        plan_job(slot_count);
        ingest_count    = 0;
        transform_count = 0;
        @(posedge clk);
        #1;
        start = 1'b1;
        @(posedge clk);
        #1;
        start = 1'b0;
        cycles = 0;
        while (!job_done) begin
            @(posedge clk);
            #1;
            cycles++;
            if (cycles > 5000) begin
                $fatal(1, "job does not finish");
            end
        end
        check(expected.size() == 0, $sformatf("%0d beats missing at DONE", expected.size()));
        check(job_failed == expected_failed, "job_failed differs from the beats");
        check(ingest_count == expected_ingests, $sformatf("%0d ingests, expected %0d", ingest_count, expected_ingests));
        check(transform_count == 1, "transform run count");
        @(posedge clk);
        #1;
        check(!busy && !res_valid, "busy or valid after DONE");
    endtask

    initial begin
        // Reset falls after time zero, so the asynchronous reset acts before the first edge
        #1;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        check(!busy && !beat_valid && !res_valid, "outputs after reset");

        // Random jobs, first with an always-ready sink, then with stalls
        for (int job = 0; job < 400; job++) begin
            ready_percent = (job < 100) ? 100 : 10 + $urandom % 90;
            run_job(1 + $urandom % 4);
        end
        $display("%0d beats checked", beats_seen);

        // Core reset with a beat on offer
        ready_percent = 0;
        slots_minus_one = 2'd1;
        plan_job(2);
        plan_outcome[0] = 0;
        @(posedge clk);
        #1;
        start = 1'b1;
        @(posedge clk);
        #1;
        start = 1'b0;
        while (!res_valid) begin
            @(posedge clk);
        end
        #2;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        check(!res_valid && !busy && !beat_valid, "result withdrawn and job abandoned at the third clk edge of the reset");
        #80;
        rst_n = 1'b1;
        ready_percent = 100;
        repeat (5) @(posedge clk);
        check(!res_valid && !busy, "state after reset");

        // Jobs after the reset
        for (int job = 0; job < 20; job++) begin
            run_job(1 + $urandom % 4);
        end

        if (errors == 0) begin
            $display("PASS tb_ctrl");
        end else begin
            $fatal(1, "FAIL tb_ctrl: %0d errors", errors);
        end
        $finish;
    end

endmodule
