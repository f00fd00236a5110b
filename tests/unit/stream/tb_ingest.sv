// Unit testbench of the pixel stream ingest.
module tb_ingest;

    localparam int MAX_BEATS   = 262144;
    localparam int MAX_SLOTS   = 256;
    localparam int MAX_REGIONS = 64;
    localparam int TIMEOUT     = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear_n = 1'b0;                  // the unit's own clear follows that of pix_ready by an edge

    real clk_period = 7.142;  // ns; +period_ns overrides it
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // DUT
    logic        start;
    logic        hunt_board;
    logic        mbist_busy;
    logic        region_done;
    logic        framing_error;
    logic        mark_error;
    logic        first_beat;
    logic        pix_valid;
    logic        pix_ready;
    logic [63:0] pix_data;
    logic        pix_first;
    logic        pix_last;
    logic [3:0]  bank_men;
    logic        bank_wen;
    logic        bank_ren;
    logic [8:0]  bank_addr;
    logic [63:0] bank_din;
    logic        quarter_men;
    logic        quarter_wen;
    logic [7:0]  quarter_addr;
    logic [31:0] quarter_din;

    always @(posedge clk) clear_n <= rst_n;

    fre_ingest dut (
        .clk           (clk),
        .port_clear_n  (rst_n),
        .clear_n       (clear_n),
        .scan_en       (1'b0),
        .start         (start),
        .hunt_board    (hunt_board),
        .mbist_busy    (mbist_busy),
        .region_done   (region_done),
        .framing_error (framing_error),
        .mark_error    (mark_error),
        .first_beat    (first_beat),
        .pix_valid     (pix_valid),
        .pix_ready     (pix_ready),
        .pix_data      (pix_data),
        .pix_first     (pix_first),
        .pix_last      (pix_last),
        .bank_men      (bank_men),
        .bank_wen      (bank_wen),
        .bank_ren      (bank_ren),
        .bank_addr     (bank_addr),
        .bank_din      (bank_din),
        .quarter_men   (quarter_men),
        .quarter_wen   (quarter_wen),
        .quarter_addr  (quarter_addr),
        .quarter_din   (quarter_din)
    );

    // VECTORS
    logic [67:0] beats [MAX_BEATS];
    logic [35:0] slots [MAX_SLOTS];       // ending beat, hunt_board, outcome, region number
    logic [63:0] expected_banks [MAX_REGIONS * 2048];
    logic [31:0] expected_quarter [MAX_REGIONS * 256];
    logic [31:0] sizes [3];
    string       folder;
    int          beat_count;
    int          slot_count;
    int          gap_percent;
    int          mbist_percent;
    int          full_rate;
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
            folder = "build/unit/stream/ingest";
        end
        if (!$value$plusargs("gap=%d", gap_percent)) begin
            gap_percent = 0;
        end
        if (!$value$plusargs("mbist=%d", mbist_percent)) begin
            mbist_percent = 0;
        end
        if (!$value$plusargs("seed=%d", random_state)) begin
            random_state = 1;
        end
        random_state = random_state * 32'd2654435761 + 32'd1;
        full_rate = (gap_percent == 0 && mbist_percent == 0) ? 1 : 0;
        $readmemh({folder, "/sizes.hex"}, sizes);
        $readmemh({folder, "/beats.hex"}, beats);
        $readmemh({folder, "/slots.hex"}, slots);
        $readmemh({folder, "/banks.hex"}, expected_banks);
        $readmemh({folder, "/quarter.hex"}, expected_quarter);
        beat_count = int'(sizes[0]);
        slot_count = int'(sizes[1]);
        if (beat_count == 0 || slot_count == 0) begin
            $fatal(1, "no vectors in %s", folder);
        end
    end

    // MEMORIES
    logic [63:0] bank_memory [4][512];
    logic [31:0] quarter_memory [256];

    always @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_men[bank] && bank_wen) begin
                bank_memory[bank][bank_addr] <= bank_din;
            end
        end
        if (quarter_men && quarter_wen) begin
            quarter_memory[quarter_addr] <= quarter_din;
        end
    end

    // Idle requests must be all zero so the top can OR the requesters
    always @(posedge clk) begin
        if (rst_n) begin
            if (bank_ren) begin
                $error("bank_ren asserted");
                errors++;
            end
            if (bank_men != 4'd0 && (bank_men & (bank_men - 4'd1)) != 4'd0) begin
                $error("two banks enabled: %b", bank_men);
                errors++;
            end
            if (bank_men == 4'd0 && (bank_wen || bank_addr != '0 || bank_din != '0)) begin
                $error("bank request not zero while idle");
                errors++;
            end
            if (!quarter_men && (quarter_wen || quarter_addr != '0 || quarter_din != '0)) begin
                $error("quarter request not zero while idle");
                errors++;
            end
        end
    end

    // SOURCE
    // Once the beat that ends a slot's ingest is taken, pix_ready stays low until the next start.
    // That beat may have been taken before the start, when it was kept from the slot before.
    int offered;
    int ending_beat = -1;
    bit ended = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            pix_data  <= '0;
            pix_first <= 1'b0;
            pix_last  <= 1'b0;
            offered   = 0;
        end else begin
            if (start) begin
                ended = ending_beat < offered;
            end else if (ended && pix_ready) begin
                $error("pix_ready high after beat %0d, which ended the slot", ending_beat);
                errors++;
            end
            if (pix_valid && pix_ready) begin
                if (offered == ending_beat) begin
                    ended = 1'b1;
                end
                offered = offered + 1;
            end
            if (!pix_valid || pix_ready) begin
                if (offered < beat_count && (next_random() % 100) >= gap_percent) begin
                    pix_valid <= 1'b1;
                    {pix_first, pix_last, pix_data} <= {beats[offered][65:64], beats[offered][63:0]};
                end else begin
                    pix_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mbist_busy <= 1'b0;
        end else if ((next_random() % 100) < mbist_percent) begin
            mbist_busy <= ~mbist_busy;
        end
    end

    // READY RULES
    logic receiving;
    logic mbist_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            receiving  <= 1'b0;
            mbist_seen <= 1'b0;
        end else begin
            if (start) begin
                receiving <= 1'b1;
            end else if (region_done || framing_error || mark_error) begin
                receiving <= 1'b0;
            end
            mbist_seen <= mbist_busy;
            if (pix_ready && !receiving) begin
                $error("pix_ready high while no slot is receiving");
                errors++;
            end
            if (pix_ready && mbist_seen) begin
                $error("pix_ready high after mbist_busy");
                errors++;
            end
        end
    end

    // SLOTS
    int cycle = 0;
    int first_cycle = 0;
    int first_beats = 0;
    int expected_first_beats;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (first_beat) begin
            first_beats <= first_beats + 1;
            first_cycle <= cycle;
        end
    end

    task automatic check_region(input int number, input int slot);
        int mismatches;
        mismatches = 0;
        for (int bank = 0; bank < 4; bank++) begin
            for (int address = 0; address < 512; address++) begin
                if (bank_memory[bank][address] !== expected_banks[number * 2048 + bank * 512 + address]) begin
                    if (mismatches < 5) begin
                        $error("slot %0d bank %0d address %0d: %h, expected %h", slot, bank, address,
                               bank_memory[bank][address], expected_banks[number * 2048 + bank * 512 + address]);
                    end
                    mismatches++;
                end
            end
        end
        for (int address = 0; address < 256; address++) begin
            if (quarter_memory[address] !== expected_quarter[number * 256 + address]) begin
                if (mismatches < 5) begin
                    $error("slot %0d quarter address %0d: %h, expected %h", slot, address,
                           quarter_memory[address], expected_quarter[number * 256 + address]);
                end
                mismatches++;
            end
        end
        errors += mismatches;
    endtask

    initial begin
        int outcome;
        int number;
        int waited;
        int seen;

        expected_first_beats = 0;
        start = 1'b0;
        hunt_board = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (int slot = 0; slot < slot_count; slot++) begin
            outcome = int'(slots[slot][11:8]);
            number  = int'(slots[slot][7:0]);
            repeat (next_random() % 12) @(negedge clk);
            start       = 1'b1;
            hunt_board  = slots[slot][12];
            ending_beat = int'(slots[slot][35:16]);
            @(negedge clk);
            start      = 1'b0;
            hunt_board = 1'b0;

            waited = 0;
            seen = -1;
            while (seen < 0) begin
                @(negedge clk);
                if (region_done) seen = 0;
                if (framing_error) seen = 1;
                if (mark_error) seen = 2;
                if ((region_done + framing_error + mark_error) > 1) begin
                    $error("slot %0d: several outcomes at once", slot);
                    errors++;
                end
                waited++;
                if (waited > TIMEOUT) begin
                    $fatal(1, "slot %0d: no outcome after %0d cycles", slot, TIMEOUT);
                end
            end
            if (seen != outcome) begin
                $error("slot %0d: outcome %0d, expected %0d", slot, seen, outcome);
                errors++;
            end
            if (outcome != 2) begin
                expected_first_beats++;
            end
            if (seen == 0) begin
                if (full_rate != 0 && cycle - first_cycle != 2049) begin
                    $error("slot %0d: %0d cycles from beat 0 to region_done at full rate", slot, cycle - first_cycle);
                    errors++;
                end
                @(negedge clk);
                check_region(number, slot);
            end
        end

        repeat (3) @(negedge clk);
        if (first_beats != expected_first_beats) begin
            $error("%0d first_beat pulses, expected %0d", first_beats, expected_first_beats);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "tb_ingest: %0d errors", errors);
        end
        $display("tb_ingest: PASS, %0d slots, %0d beats offered, gap %0d%%, %0d cycles",
                 slot_count, offered, gap_percent, cycle);
        $finish;
    end

endmodule
