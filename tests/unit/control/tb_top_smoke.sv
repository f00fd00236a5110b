// Smoke testbench of fre_top for the register path, job start and memory test wiring.
module tb_top_smoke;

    // CLOCKS
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #6.1;
        forever #10 pclk = !pclk;
    end

    // DESIGN UNDER TEST
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [13:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        apb_irq;
    logic        pix_ready;
    logic [63:0] res_data;
    logic        res_first;
    logic        res_last;
    logic        res_error;
    logic        res_valid;
    logic        mbist_start = 1'b0;
    logic        mbist_done;
    logic [6:0]  mbist_fail;
    logic [7:0]  scan_out;

    fre_top u_dut (
        .pix_data    (64'd0),
        .pix_first   (1'b0),
        .pix_last    (1'b0),
        .pix_valid   (1'b0),
        .pix_ready   (pix_ready),
        .res_data    (res_data),
        .res_first   (res_first),
        .res_last    (res_last),
        .res_error   (res_error),
        .res_valid   (res_valid),
        .res_ready   (1'b1),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (psel),
        .apb_penable (penable),
        .apb_pwrite  (pwrite),
        .apb_paddr   (paddr),
        .apb_pwdata  (pwdata),
        .apb_prdata  (prdata),
        .apb_pready  (pready),
        .apb_pslverr (pslverr),
        .apb_irq     (apb_irq),
        .clk         (clk),
        .rst_n       (rst_n),
        .mbist_start (mbist_start),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .scan_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // CHECKING
    int errors = 0;

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            errors++;
            $error("%s", message);
        end
    endtask

    // APB MASTER
    logic [31:0] read_data;
    logic        read_error;

    task automatic apb(input logic write, input logic [13:0] addr, input logic [31:0] data);
        int cycles;
        @(posedge pclk);
        #1;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = addr;
        pwdata  = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        cycles  = 0;
        forever begin
            @(negedge pclk);
            if (pready) begin
                read_data  = prdata;
                read_error = pslverr;
                break;
            end
            cycles++;
            if (cycles > 200) begin
                $fatal(1, "APB access to %h hangs", addr);
            end
        end
        @(posedge pclk);
        #1;
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic write_check(input logic [13:0] addr, input logic [31:0] data, input logic error);
        apb(1'b1, addr, data);
        check(read_error == error, $sformatf("write %h: error %b, expected %b", addr, read_error, error));
    endtask

    task automatic read_check(input logic [13:0] addr, input logic [31:0] expected, input logic error);
        apb(1'b0, addr, 32'h0);
        check(read_error == error && read_data == expected,
              $sformatf("read %h: %h error %b, expected %h error %b", addr, read_data, read_error, expected, error));
    endtask

    // DATASHEET RULE AT EVERY MACRO
    logic [6:0] pin_bist_en;
    logic [6:0] pin_enable;
    logic [6:0] last_bist_en = '0;
    logic [6:0] last_enable = '0;
    logic [6:0] changed = '0;
    int         bist_en_changes = 0;
    logic       checking = 1'b0;

    assign pin_bist_en = {u_dut.u_coarse_tmpl.u_macro.A_BIST_EN, u_dut.u_fine_tmpl.u_macro.A_BIST_EN,
                          u_dut.u_quarter.u_macro.A_BIST_EN, u_dut.u_bank3.u_macro.A_BIST_EN,
                          u_dut.u_bank2.u_macro.A_BIST_EN, u_dut.u_bank1.u_macro.A_BIST_EN,
                          u_dut.u_bank0.u_macro.A_BIST_EN};
    assign pin_enable  = {u_dut.u_coarse_tmpl.u_macro.A_MEN | u_dut.u_coarse_tmpl.u_macro.A_BIST_MEN,
                          u_dut.u_fine_tmpl.u_macro.A_MEN | u_dut.u_fine_tmpl.u_macro.A_BIST_MEN,
                          u_dut.u_quarter.u_macro.A_MEN | u_dut.u_quarter.u_macro.A_BIST_MEN,
                          u_dut.u_bank3.u_macro.A_MEN | u_dut.u_bank3.u_macro.A_BIST_MEN,
                          u_dut.u_bank2.u_macro.A_MEN | u_dut.u_bank2.u_macro.A_BIST_MEN,
                          u_dut.u_bank1.u_macro.A_MEN | u_dut.u_bank1.u_macro.A_BIST_MEN,
                          u_dut.u_bank0.u_macro.A_MEN | u_dut.u_bank0.u_macro.A_BIST_MEN};

    // A random start state settles at the first edge in reset, so checking starts at the release
    always @(posedge clk) begin
        for (int i = 0; i < 7 && checking; i++) begin
            if (pin_bist_en[i] != last_bist_en[i]) begin
                bist_en_changes++;
                check(!pin_enable[i] && !last_enable[i], $sformatf("macro %0d enabled around an A_BIST_EN change", i));
            end
            if (changed[i]) begin
                check(!pin_enable[i], $sformatf("macro %0d enabled after an A_BIST_EN change", i));
            end
        end
        changed      = pin_bist_en ^ last_bist_en;
        last_bist_en = pin_bist_en;
        last_enable  = pin_enable;
    end

    // STIMULUS
    initial begin
        int cycles;

        // Reset falls after time zero, so the asynchronous reset acts before the first edge
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #200;
        rst_n    = 1'b1;
        presetn  = 1'b1;
        checking = 1'b1;
        repeat (10) @(posedge clk);
        check(!pix_ready && !res_valid && !mbist_done && mbist_fail == '0 && scan_out == '0, "outputs after reset");
        check(!$isunknown({pix_ready, res_valid, res_first, res_last, res_error, pready, pslverr, prdata, apb_irq,
                           mbist_done, mbist_fail, scan_out}), "control output unknown after reset");

        // Registers and templates through the top
        read_check(14'h000, 32'h4652_4531, 1'b0);
        read_check(14'h010, 32'h0000_0200, 1'b0);
        write_check(14'h1000 + 14'd40, 32'h0000_8123, 1'b0);
        read_check(14'h1000 + 14'd40, 32'hFFFF_8123, 1'b0);
        write_check(14'h2000 + 14'd36, 32'hA5C3_1234, 1'b0);
        write_check(14'h2000 + 14'd32, 32'h0102_0304, 1'b0);
        read_check(14'h2000 + 14'd36, 32'hA5C3_1234, 1'b0);
        read_check(14'h2000 + 14'd32, 32'h0102_0304, 1'b0);

        // A job hunts for its board mark, and a memory test waits for it
        write_check(14'h00C, 32'h0000_0001, 1'b0);
        write_check(14'h004, 32'h0000_0001, 1'b0);
        read_check(14'h008, 32'h0000_0001, 1'b0);
        repeat (10) @(posedge clk);
        check(pix_ready, "pix_ready low while a job hunts");
        mbist_start = 1'b1;
        repeat (500) @(posedge clk);
        check(!mbist_done && !u_dut.mbist_busy, "memory test started during a job");
        read_check(14'h008, 32'h0000_0001, 1'b0);
        write_check(14'h2000, 32'h1, 1'b1);

        // Core reset abandons the job and drops the pending test request
        rst_n       = 1'b0;
        mbist_start = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        check(!pix_ready, "pix_ready high at the third clk edge of a core reset");
        read_check(14'h000, 32'h0, 1'b1);
        #100;
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        read_check(14'h008, 32'h0, 1'b0);
        check(!pix_ready, "pix_ready high after core reset");

        // Memory test on an idle engine
        mbist_start = 1'b1;
        cycles = 0;
        while (!u_dut.mbist_busy) begin
            @(posedge clk);
        end
        read_check(14'h008, 32'h0000_0008, 1'b0);
        write_check(14'h004, 32'h0000_0001, 1'b1);
        write_check(14'h1000, 32'h1, 1'b1);
        read_check(14'h2000, 32'h0, 1'b1);
        check(!pix_ready, "pix_ready high during the memory test");
        while (!mbist_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > 20000) begin
                $fatal(1, "memory test does not finish");
            end
        end
        check(mbist_fail == '0, $sformatf("memory test flagged %b", mbist_fail));
        check(bist_en_changes == 14, $sformatf("%0d A_BIST_EN changes", bist_en_changes));
        mbist_start = 1'b0;

        // Templates can be loaded again afterwards
        write_check(14'h2000 + 14'd36, 32'h5A3C_4321, 1'b0);
        read_check(14'h2000 + 14'd36, 32'h5A3C_4321, 1'b0);
        read_check(14'h008, 32'h0, 1'b0);

        if (errors == 0) begin
            $display("PASS tb_top_smoke");
        end else begin
            $fatal(1, "FAIL tb_top_smoke: %0d errors", errors);
        end
        $finish;
    end

endmodule
