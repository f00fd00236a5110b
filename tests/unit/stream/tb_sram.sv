// Unit testbench of the SRAM wrappers on the kit's macro models.
module tb_sram;

    logic clk = 1'b0;

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // DUT
    logic        scan_mode;
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] wide_dout;
    logic [63:0] wide_bist_dout;
    logic [31:0] word_dout;
    logic [31:0] word_bist_dout;
    logic [15:0] half_dout;
    logic [15:0] half_bist_dout;

    fre_sram_512x64 u_wide (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (1'b0),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (din),
        .bm        (bm),
        .dout      (wide_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   ('1),
        .bist_dout (wide_bist_dout)
    );

    fre_sram_256x32 u_word (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (1'b0),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr[7:0]),
        .din       (din[31:0]),
        .bm        (bm[31:0]),
        .dout      (word_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din[31:0]),
        .bist_bm   ('1),
        .bist_dout (word_bist_dout)
    );

    fre_sram_256x16 u_half (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (1'b0),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr[7:0]),
        .din       (din[15:0]),
        .bm        (bm[15:0]),
        .dout      (half_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din[15:0]),
        .bist_bm   ('1),
        .bist_dout (half_bist_dout)
    );

    logic [63:0] expected [256];
    int          errors = 0;

    function automatic logic [63:0] pattern(input int address, input int pass);
        return {32'(address * 32'h9E3779B1 + pass), 32'(address ^ (pass << 12))};
    endfunction

    task automatic idle();
        men = 1'b0;
        wen = 1'b0;
        ren = 1'b0;
        addr = '0;
        din = '0;
        bm = '0;
    endtask

    task automatic check(input int address, input logic [63:0] value, input string port);
        logic [63:0] wide;
        logic [31:0] word;
        logic [15:0] half;
        wide = (port == "bist") ? wide_bist_dout : wide_dout;
        word = (port == "bist") ? word_bist_dout : word_dout;
        half = (port == "bist") ? half_bist_dout : half_dout;
        if (wide !== value || word !== value[31:0] || half !== value[15:0]) begin
            $error("%s read of %0d: %h %h %h, expected %h", port, address, wide, word, half, value);
            errors++;
        end
    endtask

    initial begin
        scan_mode = 1'b0;
        bist_en = 1'b0;
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        bist_addr = '0;
        bist_din = '0;
        idle();
        repeat (3) @(negedge clk);

        // Write through the functional port, with a bit mask on odd addresses
        for (int address = 0; address < 256; address++) begin
            men = 1'b1;
            wen = 1'b1;
            addr = 9'(address);
            din = pattern(address, 0);
            bm = '1;
            @(negedge clk);
        end
        for (int address = 1; address < 256; address += 2) begin
            men = 1'b1;
            wen = 1'b1;
            addr = 9'(address);
            din = pattern(address, 1);
            bm = 64'h00FF_00FF_F0F0_0F0F;
            @(negedge clk);
        end
        for (int address = 0; address < 256; address++) begin
            expected[address] = pattern(address, 0);
            if (address % 2 == 1) begin
                expected[address] = (expected[address] & ~64'h00FF_00FF_F0F0_0F0F)
                                  | (pattern(address, 1) & 64'h00FF_00FF_F0F0_0F0F);
            end
        end

        // Back-to-back reads, data two cycles after the address
        for (int address = 0; address < 258; address++) begin
            idle();
            if (address < 256) begin
                men = 1'b1;
                ren = 1'b1;
                addr = 9'(address);
            end
            if (address >= 2) begin
                check(address - 2, expected[address - 2], "functional");
            end
            @(negedge clk);
        end

        // Scan mode keeps the functional port off
        idle();
        scan_mode = 1'b1;
        men = 1'b1;
        wen = 1'b1;
        addr = 9'd5;
        din = '0;
        bm = '1;
        @(negedge clk);
        idle();
        scan_mode = 1'b0;
        @(negedge clk);
        men = 1'b1;
        ren = 1'b1;
        addr = 9'd5;
        @(negedge clk);
        idle();
        @(negedge clk);
        check(5, expected[5], "functional");

        // Read data holds through idle cycles and a plain write
        men = 1'b1;
        ren = 1'b1;
        addr = 9'd7;
        @(negedge clk);
        idle();
        men = 1'b1;
        wen = 1'b1;
        addr = 9'd8;
        din = pattern(8, 2);
        bm = '1;
        expected[8] = pattern(8, 2);
        @(negedge clk);
        idle();
        repeat (4) begin
            check(7, expected[7], "functional");
            @(negedge clk);
        end

        // A write-through replaces it
        men = 1'b1;
        wen = 1'b1;
        ren = 1'b1;
        addr = 9'd10;
        din = pattern(10, 3);
        bm = '1;
        expected[10] = pattern(10, 3);
        @(negedge clk);
        idle();
        @(negedge clk);
        check(10, expected[10], "functional");

        // BIST port, entered with both enables low around the change
        @(negedge clk);
        bist_en = 1'b1;
        @(negedge clk);
        bist_men = 1'b1;
        bist_wen = 1'b1;
        bist_addr = 9'd9;
        bist_din = 64'hDEAD_BEEF_0123_4567;
        @(negedge clk);
        bist_wen = 1'b0;
        bist_ren = 1'b1;
        @(negedge clk);
        bist_men = 1'b0;
        bist_ren = 1'b0;
        @(negedge clk);
        check(9, 64'hDEAD_BEEF_0123_4567, "bist");
        @(negedge clk);
        bist_en = 1'b0;
        @(negedge clk);
        men = 1'b1;
        ren = 1'b1;
        addr = 9'd9;
        @(negedge clk);
        idle();
        @(negedge clk);
        check(9, 64'hDEAD_BEEF_0123_4567, "functional");

        if (errors != 0) begin
            $fatal(1, "tb_sram: %0d errors", errors);
        end
        $display("tb_sram: PASS");
        $finish;
    end

endmodule
