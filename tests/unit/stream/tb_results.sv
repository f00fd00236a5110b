// Unit testbench of the result register slice.
module tb_results;

    localparam int BEATS = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // DUT
    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic        beat_error;
    logic        beat_first;
    logic        beat_last;
    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_data;
    logic        res_error;
    logic        res_first;
    logic        res_last;

    fre_results dut (
        .clk        (clk),
        .clear_n    (rst_n),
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

    int unsigned random_state;
    int          valid_percent;
    int          ready_percent;
    int          errors = 0;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // Beat n carries a pattern derived from n alone, so the sink can check it
    function automatic logic [66:0] pattern(input int number);
        logic [31:0] mixed;
        mixed = 32'(number) * 32'h9E3779B1;
        return {mixed[3], mixed[7], mixed[11], mixed ^ 32'h5A5A_0F0F, 32'(number)};
    endfunction

    initial begin
        if (!$value$plusargs("valid=%d", valid_percent)) begin
            valid_percent = 100;
        end
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 100;
        end
        if (!$value$plusargs("seed=%d", random_state)) begin
            random_state = 1;
        end
        random_state = random_state * 32'd2654435761 + 32'd1;
    end

    // SOURCE
    int sent = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            {beat_error, beat_first, beat_last, beat_data} <= '0;
        end else begin
            if (beat_valid && beat_ready) begin
                sent = sent + 1;
            end
            if (!beat_valid || beat_ready) begin
                beat_valid <= (sent <= BEATS) && ((next_random() % 100) < valid_percent);
                {beat_error, beat_first, beat_last, beat_data} <= pattern(sent);
            end
        end
    end

    // SINK
    // The clear acts at clk edges, so the outputs are judged from the first edge of a clear on.
    int received = 0;
    int cycle = 0;
    int busy_cycles = 0;
    int clear_edges = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        clear_edges = rst_n ? 0 : clear_edges + 1;
        if (!rst_n) begin
            res_ready <= 1'b0;
            if (clear_edges > 1 && res_valid !== 1'b0) begin
                $error("res_valid %b in reset", res_valid);
                errors++;
            end
        end else begin
            if (res_valid && res_ready && received < BEATS) begin
                if ({res_error, res_first, res_last, res_data} !== pattern(received)) begin
                    $error("beat %0d: %h, expected %h", received, {res_error, res_first, res_last, res_data},
                           pattern(received));
                    errors++;
                end
                received = received + 1;
            end
            if (received > 0 && received < BEATS) begin
                busy_cycles = busy_cycles + 1;
            end
            // The extra beat after the last checked one stays in the slice for the reset check
            res_ready <= (received < BEATS) && (next_random() % 100) < ready_percent;
        end
    end

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        wait (received == BEATS);

        // Clear with the extra beat held in the slice: the beat stays until the next clk edge and
        // is then withdrawn whole
        wait (res_valid === 1'b1);
        @(posedge clk);
        #1 rst_n = 1'b0;
        #1;
        if (res_valid !== 1'b1) begin
            $error("res_valid fell before the clk edge of the clear");
            errors++;
        end
        @(posedge clk);
        #1;
        if ({res_valid, res_error, res_first, res_last, res_data} !== '0) begin
            $error("result port %b %h after the clk edge of the clear, expected 0", res_valid,
                   {res_error, res_first, res_last, res_data});
            errors++;
        end
        repeat (3) @(posedge clk);

        if (errors != 0) begin
            $fatal(1, "tb_results: %0d errors", errors);
        end
        if (valid_percent == 100 && ready_percent == 100 && busy_cycles != BEATS - 1) begin
            $fatal(1, "tb_results: %0d beats took %0d cycles at full rate", BEATS, busy_cycles + 1);
        end
        $display("tb_results: PASS, %0d beats in %0d cycles, valid %0d%%, ready %0d%%",
                 BEATS, busy_cycles + 1, valid_percent, ready_percent);
        $finish;
    end

endmodule
