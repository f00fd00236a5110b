// Testbench for the memory test controller on the seven SRAM wrappers.
module tb_mbist;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic rst_sync_n;

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    fre_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (rst_sync_n)
    );

    // DESIGN UNDER TEST
    logic        mbist_start = 1'b0;
    logic        engine_idle = 1'b1;
    logic        mbist_busy;
    logic        mbist_done;
    logic [6:0]  mbist_fail;
    logic        bist_en;
    logic        bist_men_512;
    logic        bist_men_256;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic        bist_data;

    logic [6:0][63:0] macro_dout;     // wrapper read data, zero-extended
    logic [6:0][63:0] checked_dout;   // the same with the injected fault
    logic [6:0][63:0] functional_dout;

    fre_mbist u_mbist (
        .clk          (clk),
        .rst_sync_n   (rst_sync_n),
        .scan_en      (1'b0),
        .mbist_start  (mbist_start),
        .engine_idle  (engine_idle),
        .mbist_busy   (mbist_busy),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail),
        .bist_en      (bist_en),
        .bist_men_512 (bist_men_512),
        .bist_men_256 (bist_men_256),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bank0_dout   (checked_dout[0]),
        .bank1_dout   (checked_dout[1]),
        .bank2_dout   (checked_dout[2]),
        .bank3_dout   (checked_dout[3]),
        .quarter_dout (checked_dout[4][31:0]),
        .fine_dout    (checked_dout[5]),
        .coarse_dout  (checked_dout[6][15:0])
    );

    // FUNCTIONAL TRAFFIC
    // Stands in for the engine: random accesses on every functional port while the engine is busy.
    logic       functional_active = 1'b0;
    logic       functional_men;
    logic       functional_wen;
    logic [8:0] functional_addr;
    logic [63:0] functional_din;

    always_ff @(posedge clk) begin
        functional_men  <= functional_active && ($urandom % 2 == 0);
        functional_wen  <= functional_active && ($urandom % 2 == 0);
        functional_addr <= functional_active ? 9'($urandom) : 9'd0;
        functional_din  <= functional_active ? {$urandom, $urandom} : 64'd0;
    end

    // MEMORIES
    genvar m;
    generate
        for (m = 0; m < 4; m++) begin : g_bank
            fre_sram_512x64 u_bank (
                .clk       (clk),
                .scan_mode (1'b0),
                .scan_en   (1'b0),
                .men       (functional_men),
                .wen       (functional_wen),
                .ren       (!functional_wen),
                .addr      (functional_addr),
                .din       (functional_din),
                .bm        ('1),
                .dout      (functional_dout[m]),
                .bist_en   (bist_en),
                .bist_men  (bist_men_512),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  ({64{bist_data}}),
                .bist_bm   ('1),
                .bist_dout (macro_dout[m])
            );
        end
    endgenerate

    fre_sram_256x32 u_quarter (
        .clk       (clk),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .men       (functional_men),
        .wen       (functional_wen),
        .ren       (!functional_wen),
        .addr      (functional_addr[7:0]),
        .din       (functional_din[31:0]),
        .bm        ('1),
        .dout      (functional_dout[4][31:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men_256),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  ({32{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (macro_dout[4][31:0])
    );

    fre_sram_512x64 u_fine_tmpl (
        .clk       (clk),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .men       (functional_men),
        .wen       (functional_wen),
        .ren       (!functional_wen),
        .addr      (functional_addr),
        .din       (functional_din),
        .bm        ('1),
        .dout      (functional_dout[5]),
        .bist_en   (bist_en),
        .bist_men  (bist_men_512),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (macro_dout[5])
    );

    fre_sram_256x16 u_coarse_tmpl (
        .clk       (clk),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .men       (functional_men),
        .wen       (functional_wen),
        .ren       (!functional_wen),
        .addr      (functional_addr[7:0]),
        .din       (functional_din[15:0]),
        .bm        ('1),
        .dout      (functional_dout[6][15:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men_256),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  ({16{bist_data}}),
        .bist_bm   ('1),
        .bist_dout (macro_dout[6][15:0])
    );

    assign macro_dout[4][63:32]      = '0;
    assign macro_dout[6][63:16]      = '0;
    assign functional_dout[4][63:32] = '0;
    assign functional_dout[6][63:16] = '0;

    // FAULT INJECTION
    // A stuck cell is modelled on the read data of its address, which is the BIST address of two
    // cycles earlier.
    logic       fault_enable = 1'b0;
    int         fault_macro = 0;
    logic [8:0] fault_addr = '0;
    int         fault_bit = 0;
    logic       fault_value = 1'b0;
    logic [8:0] addr_delay [2];

    always_ff @(posedge clk) begin
        addr_delay[0] <= bist_addr;
        addr_delay[1] <= addr_delay[0];
    end

    always_comb begin
        checked_dout = macro_dout;
        if (fault_enable) begin
            checked_dout[fault_macro][fault_bit] = (addr_delay[1] == fault_addr) ? fault_value
                                                                                : macro_dout[fault_macro][fault_bit];
        end
    end

    // CHECKING
    int errors = 0;

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            errors++;
            $error("%s", message);
        end
    endtask

    // DATASHEET RULE AT THE MACRO PINS
    // No memory enable may be high at the edge before, at or after a change of A_BIST_EN.
    logic [6:0] pin_bist_en;
    logic [6:0] pin_men;
    logic [6:0] pin_bist_men;
    logic [6:0] last_bist_en = '0;
    logic [6:0] last_enables = '0;
    logic [6:0] changed = '0;

    assign pin_bist_en  = {u_coarse_tmpl.u_macro.A_BIST_EN, u_fine_tmpl.u_macro.A_BIST_EN, u_quarter.u_macro.A_BIST_EN,
                           g_bank[3].u_bank.u_macro.A_BIST_EN, g_bank[2].u_bank.u_macro.A_BIST_EN,
                           g_bank[1].u_bank.u_macro.A_BIST_EN, g_bank[0].u_bank.u_macro.A_BIST_EN};
    assign pin_men      = {u_coarse_tmpl.u_macro.A_MEN, u_fine_tmpl.u_macro.A_MEN, u_quarter.u_macro.A_MEN,
                           g_bank[3].u_bank.u_macro.A_MEN, g_bank[2].u_bank.u_macro.A_MEN,
                           g_bank[1].u_bank.u_macro.A_MEN, g_bank[0].u_bank.u_macro.A_MEN};
    assign pin_bist_men = {u_coarse_tmpl.u_macro.A_BIST_MEN, u_fine_tmpl.u_macro.A_BIST_MEN, u_quarter.u_macro.A_BIST_MEN,
                           g_bank[3].u_bank.u_macro.A_BIST_MEN, g_bank[2].u_bank.u_macro.A_BIST_MEN,
                           g_bank[1].u_bank.u_macro.A_BIST_MEN, g_bank[0].u_bank.u_macro.A_BIST_MEN};

    int bist_en_changes = 0;

    always @(posedge clk) begin
        logic [6:0] enables;
        enables = pin_men | pin_bist_men;
        if (rst_sync_n) begin
            for (int i = 0; i < 7; i++) begin
                if (pin_bist_en[i] != last_bist_en[i]) begin
                    bist_en_changes++;
                    check(!enables[i] && !last_enables[i],
                          $sformatf("macro %0d enabled around an A_BIST_EN change at %t", i, $time));
                end
                if (changed[i]) begin
                    check(!enables[i], $sformatf("macro %0d enabled after an A_BIST_EN change at %t", i, $time));
                end
            end
        end
        changed      = pin_bist_en ^ last_bist_en;
        last_bist_en = pin_bist_en;
        last_enables = enables;
    end

    // The engine stays quiet while MBIST runs
    always @(negedge clk) begin
        if (mbist_busy) begin
            check(engine_idle && !functional_active, "MBIST ran while the engine was busy");
        end
    end

    // STIMULUS
    task automatic request_run();
        #($urandom % 8);
        mbist_start = 1'b1;
        #(100);
        mbist_start = 1'b0;
    endtask

    task automatic wait_done(output int cycles);
        cycles = 0;
        while (!mbist_busy) begin
            @(posedge clk);
        end
        while (!mbist_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > 20000) begin
                $fatal(1, "MBIST does not finish");
            end
        end
    endtask

    initial begin
        int cycles;

        // Reset falls after time zero, so the asynchronous reset acts before the first edge
        #1;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        check(!mbist_busy && !mbist_done && mbist_fail == '0, "MBIST outputs after reset");

        // A request during engine activity waits for the engine
        engine_idle       = 1'b0;
        functional_active = 1'b1;
        request_run();
        repeat (300) @(posedge clk);
        check(!mbist_busy && !mbist_done, "MBIST started while the engine was busy");
        @(posedge clk);
        functional_active = 1'b0;
        @(posedge clk);
        engine_idle = 1'b1;

        // Good run
        wait_done(cycles);
        $display("good run: %0d cycles, %0d A_BIST_EN changes", cycles, bist_en_changes);
        check(mbist_fail == '0, $sformatf("good run flagged %b", mbist_fail));
        check(bist_en_changes == 14, "A_BIST_EN did not change exactly twice per macro");
        check(!mbist_busy, "busy after done");

        // The engine resumes and done holds until the next request
        @(negedge clk);
        engine_idle       = 1'b0;
        functional_active = 1'b1;
        repeat (200) @(posedge clk);
        check(mbist_done && mbist_fail == '0, "done or fail changed before the next request");
        functional_active = 1'b0;
        @(posedge clk);
        engine_idle = 1'b1;

        // One stuck cell in each macro in turn
        for (int macro = 0; macro < 7; macro++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                fault_enable = 1'b1;
                fault_macro  = macro;
                fault_value  = polarity[0];
                fault_addr   = 9'($urandom % ((macro == 4 || macro == 6) ? 256 : 512));
                fault_bit    = $urandom % ((macro == 4) ? 32 : (macro == 6) ? 16 : 64);
                request_run();
                repeat (5) @(posedge clk);
                check(!mbist_done && mbist_fail == '0, "done and fail not cleared by a new request");
                wait_done(cycles);
                check(mbist_fail == 7'(1 << macro),
                      $sformatf("stuck-at-%0d in macro %0d (address %0d, bit %0d) flagged %b",
                                polarity, macro, fault_addr, fault_bit, mbist_fail));
                fault_enable = 1'b0;
            end
        end

        // A held start pin requests only one run
        mbist_start = 1'b1;
        wait_done(cycles);
        repeat (100) @(posedge clk);
        check(!mbist_busy && mbist_done, "held mbist_start started a second run");
        mbist_start = 1'b0;

        // Core reset in the middle of a run stops it
        request_run();
        repeat (2000) @(posedge clk);
        check(mbist_busy, "run not in progress");
        #3;
        rst_n = 1'b0;
        #1;
        check(!mbist_busy && !bist_en, "reset did not stop MBIST at once");
        #80;
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        check(!mbist_busy && !mbist_done && mbist_fail == '0, "MBIST state after reset");

        // Run after the reset
        request_run();
        wait_done(cycles);
        check(mbist_fail == '0, "run after reset flagged a fault");

        if (errors == 0) begin
            $display("PASS tb_mbist");
        end else begin
            $fatal(1, "FAIL tb_mbist: %0d errors", errors);
        end
        $finish;
    end

endmodule
