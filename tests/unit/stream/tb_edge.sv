// Unit testbench of the edge sampler.
module tb_edge;

    localparam int MAX_CASES  = 256;
    localparam int MAX_IMAGES = 256;
    localparam int MAX_POINTS = 16384;
    localparam int TIMEOUT    = 20000;
    localparam int FULL_RUN_CYCLES = 2430;   // 2,418 issue cycles at worst, for a centre on column 7

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // DUT
    logic             start;
    logic [15:0]      center_x;
    logic [15:0]      center_y;
    logic [15:0]      edge_min;
    logic             points_done;
    logic             banks_free;
    logic [3:0]       bank_men;
    logic [3:0]       bank_ren;
    logic [3:0][8:0]  bank_addr;
    logic [3:0][63:0] bank_dout;
    logic             point_valid;
    logic             point_ready;
    logic [9:0]       point_u;
    logic [9:0]       point_v;

    fre_edge dut (
        .clk         (clk),
        .rst_sync_n  (rst_n),
        .scan_en     (1'b0),
        .start       (start),
        .center_x    (center_x),
        .center_y    (center_y),
        .edge_min    (edge_min),
        .points_done (points_done),
        .banks_free  (banks_free),
        .bank_men    (bank_men),
        .bank_ren    (bank_ren),
        .bank_addr   (bank_addr),
        .bank_dout   (bank_dout),
        .point_valid (point_valid),
        .point_ready (point_ready),
        .point_u     (point_u),
        .point_v     (point_v)
    );

    // VECTORS
    logic [63:0] images [MAX_IMAGES * 2048];
    logic [71:0] cases [MAX_CASES];   // {full rays, image, centre x, centre y, edge_min, points}
    logic [19:0] points [MAX_POINTS];
    logic [31:0] sizes [3];
    string       folder;
    int          case_count;
    int          stall_percent;
    int unsigned random_state;
    int          errors = 0;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/unit/stream/edge";
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("seed=%d", random_state)) begin
            random_state = 1;
        end
        random_state = random_state * 32'd2654435761 + 32'd1;
        $readmemh({folder, "/sizes.hex"}, sizes);
        $readmemh({folder, "/images.hex"}, images);
        $readmemh({folder, "/cases.hex"}, cases);
        $readmemh({folder, "/points.hex"}, points);
        case_count = int'(sizes[0]);
        if (case_count == 0) begin
            $fatal(1, "no vectors in %s", folder);
        end
    end

    // BANKS
    // Read data for an address presented in cycle t is on bank_dout in cycle t+2, as behind the wrapper
    logic [63:0] bank_memory [4][512];
    logic [63:0] macro_dout [4];

    always @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_men[bank] && bank_ren[bank]) begin
                macro_dout[bank] <= bank_memory[bank][bank_addr[bank]];
            end
            bank_dout[bank] <= macro_dout[bank];
        end
    end

    // REQUEST RULES
    logic reads_allowed;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_men[bank] != bank_ren[bank]) begin
                    $error("bank %0d: men and ren differ", bank);
                    errors++;
                end
                if (!bank_men[bank] && bank_addr[bank] != '0) begin
                    $error("bank %0d: address not zero while idle", bank);
                    errors++;
                end
            end
            if (bank_men != 4'd0 && !reads_allowed) begin
                $error("bank read after banks_free");
                errors++;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            point_ready <= 1'b0;
        end else begin
            point_ready <= (next_random() % 100) >= stall_percent;
        end
    end

    // CASES
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        logic [71:0] entry;
        int image;
        int expected;
        int received;
        int next_point;
        int free_pulses;
        int start_cycle;
        int free_cycle;
        int waited;
        int total_cycles;
        int full_runs;

        start = 1'b0;
        center_x = '0;
        center_y = '0;
        edge_min = '0;
        reads_allowed = 1'b1;
        next_point = 0;
        total_cycles = 0;
        full_runs = 0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int number = 0; number < case_count; number++) begin
            entry    = cases[number];
            image    = int'(entry[67:56]);
            expected = int'(entry[7:0]);
            for (int bank = 0; bank < 4; bank++) begin
                for (int address = 0; address < 512; address++) begin
                    bank_memory[bank][address] = images[image * 2048 + bank * 512 + address];
                end
            end

            repeat (next_random() % 8) @(negedge clk);
            start    = 1'b1;
            center_x = entry[55:40];
            center_y = entry[39:24];
            edge_min = entry[23:8];
            @(negedge clk);
            start    = 1'b0;
            center_x = '0;
            center_y = '0;
            edge_min = '0;
            reads_allowed = 1'b1;
            start_cycle = cycle;

            received = 0;
            free_pulses = 0;
            free_cycle = 0;
            waited = 0;
            do begin
                @(negedge clk);
                if (banks_free) begin
                    free_pulses++;
                    free_cycle = cycle;
                    reads_allowed = 1'b0;
                end
                if (point_valid && point_ready) begin
                    if (received >= expected) begin
                        $error("case %0d: extra point (%0d, %0d)", number, $signed(point_u), $signed(point_v));
                        errors++;
                    end else if ({point_u, point_v} !== points[next_point + received]) begin
                        $error("case %0d point %0d: (%0d, %0d), expected (%0d, %0d)", number, received,
                               $signed(point_u), $signed(point_v),
                               $signed(points[next_point + received][19:10]), $signed(points[next_point + received][9:0]));
                        errors++;
                    end
                    received++;
                end
                waited++;
                if (waited > TIMEOUT) begin
                    $fatal(1, "case %0d: points_done missing after %0d cycles", number, TIMEOUT);
                end
            end while (!points_done);

            if (received != expected) begin
                $error("case %0d: %0d points, expected %0d", number, received, expected);
                errors++;
            end
            if (free_pulses != 1) begin
                $error("case %0d: %0d banks_free pulses", number, free_pulses);
                errors++;
            end
            if (entry[68]) begin
                full_runs++;
                total_cycles += cycle - start_cycle;
                if (stall_percent == 0 && cycle - start_cycle > FULL_RUN_CYCLES) begin
                    $error("case %0d: %0d cycles for 64 full rays", number, cycle - start_cycle);
                    errors++;
                end
            end
            $display("case %2d: %2d points, banks free after %4d cycles, done after %4d", number, received,
                     free_cycle - start_cycle, cycle - start_cycle);
            next_point += expected;
        end

        if (errors != 0) begin
            $fatal(1, "tb_edge: %0d errors", errors);
        end
        $display("tb_edge: PASS, %0d cases, %0d points, %0d cycles on average for 64 full rays, stall %0d%%",
                 case_count, next_point, full_runs == 0 ? 0 : total_cycles / full_runs, stall_percent);
        $finish;
    end

endmodule
