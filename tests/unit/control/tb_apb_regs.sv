// Testbench for the APB bridge and register block with the template memories.
module tb_apb_regs;

    // CLOCKS AND RESETS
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
        #3.7;
        forever #10 pclk = !pclk;
    end

    // DESIGN UNDER TEST
    logic        rst_sync_n;
    logic        apb_rst_n;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [13:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        apb_irq;

    logic        req;
    logic        req_write;
    logic [13:2] req_addr;
    logic [31:0] req_wdata;
    logic [31:0] ack_rdata;
    logic        ack_error;
    logic        ack;
    logic        regs_idle;
    logic        irq;

    logic        job_busy = 1'b0;
    logic        mbist_busy = 1'b0;
    logic        job_done;
    logic        job_done_pulse = 1'b0;
    logic        job_failed = 1'b0;
    logic        collide_done = 1'b0;
    logic        start;

    logic [1:0]       slots_minus_one;
    logic [3:0][1:0]  template_type;
    logic [15:0]      edge_min;
    logic [15:0]      score_min;
    logic [3:0][11:0] origin_x;
    logic [3:0][11:0] origin_y;
    logic [3:0][19:0] nominal_x;
    logic [3:0][19:0] nominal_y;

    logic        fine_men;
    logic        fine_wen;
    logic        fine_ren;
    logic [8:0]  fine_addr;
    logic [63:0] fine_din;
    logic [63:0] fine_bm;
    logic [63:0] fine_dout;
    logic [63:0] fine_bist_dout;
    logic        coarse_men;
    logic        coarse_wen;
    logic        coarse_ren;
    logic [7:0]  coarse_addr;
    logic [15:0] coarse_din;
    logic [15:0] coarse_dout;
    logic [15:0] coarse_bist_dout;

    fre_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (rst_sync_n)
    );

    fre_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (1'b0),
        .rst_n_out (apb_rst_n)
    );

    fre_apb_bridge u_apb_bridge (
        .pclk        (pclk),
        .apb_rst_n   (apb_rst_n),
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
        .rst_sync_n  (rst_sync_n),
        .req         (req),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .ack_rdata   (ack_rdata),
        .ack_error   (ack_error),
        .ack         (ack),
        .irq         (irq)
    );

    // A job ending in the same cycle as a STATUS write, for the set-wins case
    assign job_done = job_done_pulse | (collide_done & u_regs.write_status);

    fre_regs u_regs (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .scan_en         (1'b0),
        .req             (req),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .ack_rdata       (ack_rdata),
        .ack_error       (ack_error),
        .ack             (ack),
        .idle            (regs_idle),
        .job_busy        (job_busy),
        .job_done        (job_done),
        .job_failed      (job_failed),
        .score_fail_set  (1'b0),
        .mbist_busy      (mbist_busy),
        .start           (start),
        .irq             (irq),
        .slots_minus_one (slots_minus_one),
        .template_type   (template_type),
        .edge_min        (edge_min),
        .score_min       (score_min),
        .origin_x        (origin_x),
        .origin_y        (origin_y),
        .nominal_x       (nominal_x),
        .nominal_y       (nominal_y),
        .fine_men        (fine_men),
        .fine_wen        (fine_wen),
        .fine_ren        (fine_ren),
        .fine_addr       (fine_addr),
        .fine_din        (fine_din),
        .fine_bm         (fine_bm),
        .fine_dout       (fine_dout),
        .coarse_men      (coarse_men),
        .coarse_wen      (coarse_wen),
        .coarse_ren      (coarse_ren),
        .coarse_addr     (coarse_addr),
        .coarse_din      (coarse_din),
        .coarse_dout     (coarse_dout)
    );

    fre_sram_512x64 u_fine_tmpl (
        .clk       (clk),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .men       (fine_men),
        .wen       (fine_wen),
        .ren       (fine_ren),
        .addr      (fine_addr),
        .din       (fine_din),
        .bm        (fine_bm),
        .dout      (fine_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr ('0),
        .bist_din  ('0),
        .bist_bm   ('0),
        .bist_dout (fine_bist_dout)
    );

    fre_sram_256x16 u_coarse_tmpl (
        .clk       (clk),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .men       (coarse_men),
        .wen       (coarse_wen),
        .ren       (coarse_ren),
        .addr      (coarse_addr),
        .din       (coarse_din),
        .bm        ('1),
        .dout      (coarse_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr ('0),
        .bist_din  ('0),
        .bist_bm   ('0),
        .bist_dout (coarse_bist_dout)
    );

    // CHECKING
    int errors = 0;

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            errors++;
            $error("%s", message);
        end
    endtask

    // CORE-SIDE MONITOR
    // Every access that the register block performs is logged with its payload, so a repeated or
    // torn access shows up against what the APB master sent.
    int          take_count = 0;
    logic        take_write;
    logic [13:2] take_addr;
    logic [31:0] take_wdata;
    int          start_count = 0;

    always @(negedge clk) begin
        if (u_regs.take && rst_sync_n) begin
            take_count++;
            take_write = req_write;
            take_addr  = req_addr;
            take_wdata = req_wdata;
        end
        if (start) begin
            start_count++;
        end
    end

    // APB MASTER
    // Inputs change 1 ns after a pclk edge and outputs are sampled at the falling edge. A transfer
    // is dropped when presetn falls, as the master shares that reset.
    logic [31:0] read_data;
    logic        read_error;
    logic        completed;

    task automatic apb(input logic write, input logic [13:0] addr, input logic [31:0] data);
        int cycles;
        @(posedge pclk);
        #1;
        psel      = 1'b1;
        penable   = 1'b0;
        pwrite    = write;
        paddr     = addr;
        pwdata    = data;
        completed = 1'b0;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        cycles  = 0;
        forever begin
            @(negedge pclk);
            if (!presetn) begin
                break;
            end
            if (pready) begin
                completed  = 1'b1;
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
        check(completed && read_error == error,
              $sformatf("write %h: error %b, expected %b", addr, read_error, error));
    endtask

    task automatic read_check(input logic [13:0] addr, input logic [31:0] expected, input logic error);
        apb(1'b0, addr, 32'h0);
        check(completed && read_error == error && read_data == (error ? 32'h0 : expected),
              $sformatf("read %h: %h error %b, expected %h error %b", addr, read_data, read_error, expected, error));
    endtask

    // REGISTER MODEL
    logic [31:0] model_control;
    logic [31:0] model_job;
    logic [31:0] model_edge_min;
    logic [31:0] model_score_min;
    logic [31:0] model_slot [4][3];
    logic        model_done;
    logic        model_failed;
    logic [15:0] model_coarse [256];
    logic [31:0] model_fine [1024];

    function automatic logic [31:0] slot_mask(input int kind);
        return (kind == 0) ? 32'h0FFF_0FFF : 32'h000F_FFFF;
    endfunction

    task automatic model_reset();
        model_control  = 32'h0;
        model_job      = 32'h0;
        model_edge_min = 32'h200;
        model_score_min = 32'h8000;
        model_done     = 1'b0;
        model_failed   = 1'b0;
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 3; k++) begin
                model_slot[s][k] = 32'h0;
            end
        end
    endtask

    function automatic logic [31:0] model_status();
        return {28'd0, mbist_busy, model_failed, model_done, job_busy};
    endfunction

    task automatic check_all_registers();
        read_check(14'h000, 32'h4652_4531, 1'b0);
        read_check(14'h004, model_control, 1'b0);
        read_check(14'h008, model_status(), 1'b0);
        read_check(14'h00C, model_job, 1'b0);
        read_check(14'h010, model_edge_min, 1'b0);
        read_check(14'h014, model_score_min, 1'b0);
        for (int s = 0; s < 4; s++) begin
            for (int k = 0; k < 3; k++) begin
                read_check(14'(32'h20 + 16 * s + 4 * k), model_slot[s][k], 1'b0);
            end
        end
    endtask

    task automatic check_outputs();
        check(slots_minus_one == model_job[1:0] && template_type == model_job[15:8],
              "JOB outputs differ from the register");
        check(edge_min == model_edge_min[15:0], "edge_min output differs from the register");
        check(score_min == model_score_min[15:0], "score_min output differs from the register");
        for (int s = 0; s < 4; s++) begin
            check(origin_x[s] == model_slot[s][0][11:0] && origin_y[s] == model_slot[s][0][27:16],
                  $sformatf("origin %0d output differs", s));
            check(nominal_x[s] == model_slot[s][1][19:0] && nominal_y[s] == model_slot[s][2][19:0],
                  $sformatf("nominal %0d output differs", s));
        end
    endtask

    task automatic pulse_job_done(input logic failed);
        @(posedge clk);
        #1;
        job_done_pulse = 1'b1;
        job_failed     = failed;
        @(posedge clk);
        #1;
        job_done_pulse = 1'b0;
        job_failed     = 1'b0;
        model_done     = 1'b1;
        model_failed   = model_failed | failed;
    endtask

    task automatic wait_irq(input logic expected);
        repeat (20) @(posedge pclk);
        check(apb_irq == expected, $sformatf("apb_irq %b, expected %b", apb_irq, expected));
    endtask

    // RESET STIMULUS
    task automatic pulse_presetn(input int after_cycles, input real offset);
        repeat (after_cycles) @(posedge pclk);
        #(offset);
        presetn = 1'b0;
        #(100.0);
        presetn = 1'b1;
    endtask

    task automatic pulse_rst_n(input int after_cycles, input real offset);
        repeat (after_cycles) @(posedge clk);
        #(offset);
        rst_n = 1'b0;
        #(80.0);
        rst_n = 1'b1;
    endtask

    // Retries reads until the core has left reset, then checks the value
    task automatic read_after_core_reset(input logic [13:0] addr, input logic [31:0] expected);
        for (int attempt = 0; attempt < 10; attempt++) begin
            apb(1'b0, addr, 32'h0);
            check(completed, "access after core reset not completed");
            if (!read_error) begin
                break;
            end
            check(read_data == 32'h0, "PSLVERR read carries data");
        end
        check(!read_error && read_data == expected,
              $sformatf("read %h after core reset: %h error %b, expected %h", addr, read_data, read_error, expected));
    endtask

    // One APB access cut by a reset. kind 0 writes FINE, 1 reads FINE, 2 writes START, 3 reads EDGE_MIN.
    // which 0 is presetn, 1 is rst_n, 2 is both.
    task automatic cut_access(input int kind, input int which, input int after_cycles);
        logic [13:0] addr;
        logic [31:0] data;
        logic [31:0] old_value;
        logic [31:0] old_edge_min;
        int          takes_before;
        int          starts_before;
        int          takes;
        real         offset;
        logic        okay;

        addr      = 14'h2000 + 14'(4 * ($urandom % 1024));
        data      = $urandom;
        old_value = model_fine[(addr - 14'h2000) / 4];
        old_edge_min = model_edge_min;
        offset    = real'($urandom % 80) / 10.0;
        if (kind == 2) begin
            addr = 14'h004;
            data = 32'h1;
        end else if (kind == 3) begin
            addr = 14'h010;
        end

        takes_before  = take_count;
        starts_before = start_count;
        fork
            apb(kind == 0 || kind == 2, addr, data);
            begin
                @(posedge pclk);
                if (which == 0) begin
                    pulse_presetn(after_cycles, offset);
                end else if (which == 1) begin
                    pulse_rst_n(after_cycles, offset);
                end else begin
                    fork
                        pulse_presetn(after_cycles / 2, offset);
                        pulse_rst_n(after_cycles, offset);
                    join
                end
            end
        join
        takes = take_count - takes_before;
        okay  = completed && !read_error;

        // Payload and count at the core
        check(takes <= 1, $sformatf("access performed %0d times (kind %0d, reset %0d, cycle %0d)",
                                    takes, kind, which, after_cycles));
        if (takes == 1) begin
            check(take_write == (kind == 0 || kind == 2) && take_addr == addr[13:2] &&
                  (!take_write || take_wdata == data),
                  $sformatf("torn payload (kind %0d, reset %0d, cycle %0d)", kind, which, after_cycles));
        end
        if (okay) begin
            check(takes == 1, $sformatf("OKAY without the access (kind %0d, reset %0d, cycle %0d)",
                                        kind, which, after_cycles));
        end
        if (okay && kind == 1) begin
            check(read_data == old_value, "cut read returned wrong data with OKAY");
        end
        if (okay && kind == 3) begin
            check(read_data == old_edge_min, "cut register read returned wrong data with OKAY");
        end
        if (completed && read_error) begin
            check(read_data == 32'h0, "PSLVERR with data");
        end
        if (kind == 2) begin
            check(start_count - starts_before <= 1, "START took effect twice");
            if (okay) begin
                check(start_count - starts_before == 1, "START returned OKAY without effect");
            end
        end

        // The memory holds the new word only if the write was performed
        if (kind == 0 && takes == 1 && which == 0) begin
            check(u_fine_tmpl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr[11:3]][32 * addr[2] +: 32] == data,
                  "write performed by the core but lost after presetn");
        end
        if (kind == 0 && takes == 1 && u_fine_tmpl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr[11:3]][32 * addr[2] +: 32] == data) begin
            model_fine[(addr - 14'h2000) / 4] = data;
        end
        if (kind == 0 && okay) begin
            check(model_fine[(addr - 14'h2000) / 4] == data, "write returned OKAY without effect");
        end

        if (which != 0) begin
            model_reset();
        end

        // First access after the reset
        if (which == 0) begin
            apb(1'b0, addr[13] ? addr : 14'h010, 32'h0);
            check(completed && !read_error, "first access after presetn failed");
            check(read_data == (addr[13] ? model_fine[(addr - 14'h2000) / 4] : model_edge_min),
                  "first read after presetn returned wrong data");
        end else begin
            read_after_core_reset(addr[13] ? addr : 14'h010,
                                  addr[13] ? model_fine[(addr - 14'h2000) / 4] : model_edge_min);
        end
    endtask

    // TEST SEQUENCE
    initial begin
        logic [31:0] value;
        logic [13:0] unmapped [13];

        model_reset();
        // Reset falls after time zero, so the asynchronous reset acts before the first edge
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #200;
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (5) @(posedge pclk);

        // Reset values
        check_all_registers();
        check_outputs();
        check(apb_irq == 1'b0 && start_count == 0, "irq or start after reset");

        // Every register written and read back
        for (int pass = 0; pass < 4; pass++) begin
            value = (pass == 0) ? 32'hFFFF_FFFE : (pass == 1) ? 32'h0 : $urandom & 32'hFFFF_FFFE;
            write_check(14'h004, value, 1'b0);
            model_control = value & 32'h2;
            value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
            write_check(14'h00C, value, 1'b0);
            model_job = value & 32'h0000_FF03;
            value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
            write_check(14'h010, value, 1'b0);
            model_edge_min = value & 32'h0000_FFFF;
            value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
            write_check(14'h014, value, 1'b0);
            model_score_min = value & 32'h0000_FFFF;
            for (int s = 0; s < 4; s++) begin
                for (int k = 0; k < 3; k++) begin
                    value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
                    write_check(14'(32'h20 + 16 * s + 4 * k), value, 1'b0);
                    model_slot[s][k] = value & slot_mask(k);
                end
            end
            write_check(14'h000, $urandom, 1'b0);
            write_check(14'h008, 32'hFFFF_FFF9, 1'b0);
            check_all_registers();
            check_outputs();
        end
        check(start_count == 0, "START without a write of bit 0");

        // Unmapped addresses
        unmapped = '{14'h018, 14'h01C, 14'h02C, 14'h03C, 14'h04C, 14'h05C, 14'h060,
                     14'h0FFC, 14'h0080, 14'h1400, 14'h1FFC, 14'h3000, 14'h3FFC};
        foreach (unmapped[i]) begin
            write_check(unmapped[i], $urandom, 1'b1);
            read_check(unmapped[i], 32'h0, 1'b1);
        end
        read_check(14'h001, 32'h4652_4531, 1'b0);
        read_check(14'h013, model_edge_min, 1'b0);
        check_all_registers();

        // Coarse templates
        for (int i = 0; i < 256; i++) begin
            value = $urandom;
            write_check(14'h1000 + 14'(4 * i), value, 1'b0);
            model_coarse[i] = value[15:0];
        end
        for (int i = 0; i < 256; i++) begin
            read_check(14'h1000 + 14'(4 * i), {{16{model_coarse[i][15]}}, model_coarse[i]}, 1'b0);
            check(u_coarse_tmpl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] == model_coarse[i],
                  $sformatf("coarse entry %0d holds the wrong value", i));
        end

        // Fine templates, with each half written alone
        for (int w = 0; w < 1024; w++) begin
            value = $urandom;
            write_check(14'h2000 + 14'(4 * w), value, 1'b0);
            model_fine[w] = value;
        end
        for (int w = 0; w < 1024; w += 2) begin
            check(u_fine_tmpl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w / 2] == {model_fine[w + 1], model_fine[w]},
                  $sformatf("fine entry %0d holds the wrong pixels", w / 2));
        end
        for (int w = 0; w < 1024; w++) begin
            read_check(14'h2000 + 14'(4 * w), model_fine[w], 1'b0);
        end
        for (int n = 0; n < 64; n++) begin
            int w;
            w = $urandom % 1024;
            value = $urandom;
            write_check(14'h2000 + 14'(4 * w), value, 1'b0);
            model_fine[w] = value;
            read_check(14'h2000 + 14'(4 * (w ^ 1)), model_fine[w ^ 1], 1'b0);
            read_check(14'h2000 + 14'(4 * w), model_fine[w], 1'b0);
        end

        // Access rules while a job or MBIST runs
        for (int cause = 0; cause < 2; cause++) begin
            job_busy   = (cause == 0);
            mbist_busy = (cause == 1);
            write_check(14'h00C, 32'h0000_5501, 1'b1);
            write_check(14'h010, 32'h0000_1234, 1'b1);
            write_check(14'h014, 32'h0000_4321, 1'b1);
            for (int s = 0; s < 4; s++) begin
                for (int k = 0; k < 3; k++) begin
                    write_check(14'(32'h20 + 16 * s + 4 * k), $urandom, 1'b1);
                end
            end
            write_check(14'h1000 + 14'(4 * 7), 32'h0000_7777, 1'b1);
            write_check(14'h2000 + 14'(4 * 9), 32'h9999_9999, 1'b1);
            read_check(14'h1000 + 14'(4 * 7), 32'h0, 1'b1);
            read_check(14'h2000 + 14'(4 * 9), 32'h0, 1'b1);
            write_check(14'h004, 32'h0000_0003, 1'b1);
            check(start_count == 0, "START while busy took effect");
            write_check(14'h004, 32'h0000_0002, 1'b0);
            model_control = 32'h2;
            write_check(14'h008, 32'h0000_000F, 1'b0);
            check_all_registers();
            check_outputs();
            write_check(14'h004, 32'h0000_0000, 1'b0);
            model_control = 32'h0;
        end
        job_busy   = 1'b0;
        mbist_busy = 1'b0;
        read_check(14'h1000 + 14'(4 * 7), {{16{model_coarse[7][15]}}, model_coarse[7]}, 1'b0);
        read_check(14'h2000 + 14'(4 * 9), model_fine[9], 1'b0);

        // START, DONE, FAILED and the interrupt
        write_check(14'h004, 32'h0000_0003, 1'b0);
        model_control = 32'h2;
        check(start_count == 1, "START did not start exactly one job");
        read_check(14'h004, 32'h2, 1'b0);
        pulse_job_done(1'b0);
        read_check(14'h008, 32'h2, 1'b0);
        wait_irq(1'b1);
        write_check(14'h008, 32'h2, 1'b0);
        model_done = 1'b0;
        read_check(14'h008, 32'h0, 1'b0);
        wait_irq(1'b0);
        pulse_job_done(1'b1);
        read_check(14'h008, 32'h6, 1'b0);
        write_check(14'h008, 32'h4, 1'b0);
        model_failed = 1'b0;
        read_check(14'h008, 32'h2, 1'b0);
        wait_irq(1'b1);
        write_check(14'h004, 32'h0, 1'b0);
        model_control = 32'h0;
        wait_irq(1'b0);
        write_check(14'h004, 32'h2, 1'b0);
        model_control = 32'h2;
        wait_irq(1'b1);
        pulse_job_done(1'b1);
        write_check(14'h004, 32'h3, 1'b0);
        model_done   = 1'b0;
        model_failed = 1'b0;
        check(start_count == 2, "second START missing");
        read_check(14'h008, 32'h0, 1'b0);
        wait_irq(1'b0);

        // A job's DONE wins over a clear of DONE in the same cycle
        collide_done = 1'b1;
        write_check(14'h008, 32'h6, 1'b0);
        collide_done = 1'b0;
        model_done   = 1'b1;
        read_check(14'h008, 32'h2, 1'b0);
        wait_irq(1'b1);

        // apb_irq is low during presetn
        fork
            pulse_presetn(1, 3.0);
            begin
                #50;
                check(apb_irq == 1'b0, "apb_irq high during presetn");
            end
        join
        wait_irq(1'b1);
        write_check(14'h008, 32'h2, 1'b0);
        model_done = 1'b0;

        // Each reset in each cycle of an access, and the first access after it
        for (int which = 0; which < 3; which++) begin
            for (int kind = 0; kind < 4; kind++) begin
                for (int cycle = 0; cycle < ((which == 0) ? 12 : 30); cycle++) begin
                    cut_access(kind, which, cycle);
                end
            end
        end
        check_all_registers();
        for (int w = 0; w < 1024; w++) begin
            read_check(14'h2000 + 14'(4 * w), model_fine[w], 1'b0);
        end

        if (errors == 0) begin
            $display("PASS tb_apb_regs");
        end else begin
            $fatal(1, "FAIL tb_apb_regs: %0d errors", errors);
        end
        $finish;
    end

endmodule
