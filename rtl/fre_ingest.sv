// Pixel stream ingest into the region banks and the quarter-scale image.
module fre_ingest (
    input  logic        clk,
    input  logic        port_clear_n,   // synchronous clear of pix_ready, one clk edge before clear_n
    input  logic        clear_n,        // synchronous clear of the rest of the unit
    input  logic        scan_en,

    // CONTROL
    input  logic        start,
    input  logic        hunt_board,
    input  logic        mbist_busy,
    output logic        region_done,
    output logic        framing_error,
    output logic        mark_error,
    output logic        first_beat,

    // PIXEL STREAM
    input  logic        pix_valid,
    output logic        pix_ready,
    input  logic [63:0] pix_data,
    input  logic        pix_first,
    input  logic        pix_last,

    // BANK WRITES
    output logic [3:0]  bank_men,
    output logic        bank_wen,
    output logic        bank_ren,
    output logic [8:0]  bank_addr,
    output logic [63:0] bank_din,

    // QUARTER WRITES
    output logic        quarter_men,
    output logic        quarter_wen,
    output logic [7:0]  quarter_addr,
    output logic [31:0] quarter_din
);

    localparam int LAST_BEAT = 2047;

    typedef enum logic [1:0] {
        IDLE,
        HUNT,
        REGION
    } state_t;

    // UNIT CLOCK
    // Runs from the start pulse until the last bank and quarter writes have cleared, and while the
    // unit is cleared. pix_ready and the done and error pulses to the controller stay on clk.
    // Every register of the unit is cleared at a clk edge, so the pixel port and the memory pins
    // change only at clk edges.
    state_t      state;
    logic        unit_clock_en;
    logic        unit_clk;

    assign unit_clock_en = (state != IDLE) || start || bank_wen || quarter_men || !clear_n;

    fre_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (unit_clock_en),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // INPUT BUFFER
    logic [65:0] buffer_entry [2];   // {first, last, data}
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  buffer_count;
    logic [1:0]  buffer_count_next;
    logic        accept;
    logic        consume;

    logic        head_valid;
    logic        head_first;
    logic        head_last;
    logic        head_mark;
    logic [63:0] head_data;

    assign accept = pix_valid & pix_ready;

    always_ff @(posedge unit_clk) begin
        if (accept) begin
            buffer_entry[write_slot] <= {pix_first, pix_last, pix_data};
        end
    end

    assign head_valid = (buffer_count != 2'd0);
    assign head_first = buffer_entry[read_slot][65];
    assign head_last  = buffer_entry[read_slot][64];
    assign head_data  = buffer_entry[read_slot][63:0];
    assign head_mark  = head_first & head_last;

    assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, consume};

    // FRAMING
    state_t      state_next;
    logic        board_slot;        // slot 0 hunts for the board mark
    logic [10:0] beat_index;
    logic        index_last;
    logic        hunt_begin;
    logic        hunt_stray;
    logic        region_good;
    logic        region_break;
    logic        write_beat;

    assign index_last = (beat_index == 11'(LAST_BEAT));

    assign hunt_begin = board_slot ? head_mark : (head_first & ~head_last);
    assign hunt_stray = ~board_slot & head_mark;

    assign region_good  = ~head_first & (head_last == index_last);
    assign region_break = head_first | (head_last != index_last);

    always_comb begin
        consume    = 1'b0;
        write_beat = 1'b0;
        state_next = state;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = HUNT;
                end
            end
            HUNT: begin
                if (head_valid) begin
                    consume    = ~hunt_stray;
                    write_beat = hunt_begin;
                    if (hunt_stray) begin
                        state_next = IDLE;
                    end else if (hunt_begin) begin
                        state_next = REGION;
                    end
                end
            end
            REGION: begin
                if (head_valid) begin
                    // A beat carrying pix_first stays buffered to begin the next hunt
                    consume    = ~head_first;
                    write_beat = region_good;
                    if (region_break || index_last) begin
                        state_next = IDLE;
                    end
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    assign first_beat = (state == HUNT) & head_valid & hunt_begin;

    // REGION LIMIT
    // The port closes once every beat of the region has been taken, so the next region's beat 0
    // waits at the source instead of in the buffer while this region is measured.
    logic [10:0] beat_index_next;
    logic [11:0] region_taken;
    logic        region_full;

    always_comb begin
        beat_index_next = beat_index;
        if (state == IDLE && start) begin
            beat_index_next = '0;
        end else if (write_beat) begin
            beat_index_next = beat_index + 11'd1;
        end
    end

    assign region_taken = {1'b0, beat_index_next} + {10'd0, buffer_count_next};
    assign region_full  = (state_next == REGION) && (region_taken >= 12'(LAST_BEAT + 1));

    // NEXT HEAD
    // The beat at the head in the next cycle is the beat taken now or one already kept. When it
    // ends the ingest there, pix_ready is low in the next cycle, so no beat after it is taken.
    logic       next_slot;
    logic       next_valid;
    logic       next_first;
    logic       next_last;
    logic       next_board_slot;
    logic       next_index_last;
    logic       next_ends;

    assign next_slot  = read_slot ^ consume;
    assign next_valid = (buffer_count_next != 2'd0);
    assign {next_first, next_last} = (accept && write_slot == next_slot)
                                   ? {pix_first, pix_last}
                                   : buffer_entry[next_slot][65:64];

    assign next_board_slot = (state == IDLE && start) ? hunt_board : board_slot;
    assign next_index_last = (beat_index_next == 11'(LAST_BEAT));

    always_comb begin
        next_ends = 1'b0;
        if (next_valid) begin
            case (state_next)
                HUNT:    next_ends = ~next_board_slot & next_first & next_last;
                REGION:  next_ends = next_first | (next_last != next_index_last) | next_index_last;
                default: next_ends = 1'b0;
            endcase
        end
    end

    always_ff @(posedge unit_clk) begin
        if (!clear_n) begin
            state        <= IDLE;
            board_slot   <= 1'b0;
            beat_index   <= '0;
            write_slot   <= 1'b0;
            read_slot    <= 1'b0;
            buffer_count <= '0;
        end else begin
            state        <= state_next;
            buffer_count <= buffer_count_next;

            if (accept) begin
                write_slot <= ~write_slot;
            end
            if (consume) begin
                read_slot <= ~read_slot;
            end

            if (state == IDLE && start) begin
                board_slot <= hunt_board;
            end
            beat_index <= beat_index_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!port_clear_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= (state_next != IDLE) & ~mbist_busy & (buffer_count_next != 2'd2) & ~region_full
                       & ~next_ends;
        end
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            framing_error <= 1'b0;
            mark_error    <= 1'b0;
        end else begin
            framing_error <= (state == REGION) & head_valid & region_break;
            mark_error    <= (state == HUNT) & head_valid & hunt_stray;
        end
    end

    // BANK WRITE
    logic [1:0] write_row_phase;   // row mod 4 of the beat being written
    logic       write_last;

    assign bank_ren = 1'b0;

    always_ff @(posedge unit_clk) begin
        if (!clear_n) begin
            bank_men        <= '0;
            bank_wen        <= 1'b0;
            bank_addr       <= '0;
            bank_din        <= '0;
            write_row_phase <= '0;
            write_last      <= 1'b0;
        end else begin
            bank_men        <= write_beat ? (4'b0001 << beat_index[5:4]) : 4'b0000;
            bank_wen        <= write_beat;
            bank_addr       <= write_beat ? {beat_index[10:6], beat_index[3:0]} : 9'd0;
            bank_din        <= write_beat ? head_data : 64'd0;
            write_row_phase <= write_beat ? beat_index[5:4] : 2'd0;
            write_last      <= write_beat & index_last;
        end
    end

    // QUARTER ACCUMULATORS
    logic [3:0]  write_word;
    logic [11:0] column_sum [32];
    logic [11:0] previous_low;
    logic [11:0] previous_high;
    logic [11:0] block_low;
    logic [11:0] block_high;
    logic [15:0] gated_clk;

    assign write_word = bank_addr[3:0];

    always_comb begin
        previous_low  = '0;
        previous_high = '0;
        if (write_row_phase != 2'd0) begin
            previous_low  = column_sum[{write_word, 1'b0}];
            previous_high = column_sum[{write_word, 1'b1}];
        end
    end

    assign block_low  = previous_low
                      + 12'(bank_din[7:0])   + 12'(bank_din[15:8])
                      + 12'(bank_din[23:16]) + 12'(bank_din[31:24]);
    assign block_high = previous_high
                      + 12'(bank_din[39:32]) + 12'(bank_din[47:40])
                      + 12'(bank_din[55:48]) + 12'(bank_din[63:56]);

    // Each pair of accumulators is clocked only when its word is written in rows 0 to 2 of a block
    for (genvar pair = 0; pair < 16; pair++) begin : g_pair
        fre_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_wen && write_row_phase != 2'd3 && write_word == 4'(pair)),
            .test_enable (scan_en),
            .gated_clk   (gated_clk[pair])
        );

        logic [11:0] sum_low;
        logic [11:0] sum_high;

        always_ff @(posedge gated_clk[pair]) begin
            sum_low  <= block_low;
            sum_high <= block_high;
        end

        assign column_sum[2 * pair]     = sum_low;
        assign column_sum[2 * pair + 1] = sum_high;
    end

    // QUARTER WRITE
    logic [7:0]  rounded_low;
    logic [7:0]  rounded_high;
    logic [15:0] quarter_pending;   // quarter pixels 0 and 1 of the group
    logic        block_end;

    assign rounded_low  = 8'((13'(block_low) + 13'd8) >> 4);
    assign rounded_high = 8'((13'(block_high) + 13'd8) >> 4);
    assign block_end    = bank_wen & (write_row_phase == 2'd3);

    always_ff @(posedge unit_clk) begin
        if (block_end && !write_word[0]) begin
            quarter_pending <= {rounded_high, rounded_low};
        end
    end

    always_ff @(posedge unit_clk) begin
        if (!clear_n) begin
            quarter_men  <= 1'b0;
            quarter_wen  <= 1'b0;
            quarter_addr <= '0;
            quarter_din  <= '0;
        end else begin
            quarter_men  <= block_end & write_word[0];
            quarter_wen  <= block_end & write_word[0];
            quarter_addr <= (block_end && write_word[0]) ? {bank_addr[8:4], write_word[3:1]} : 8'd0;
            quarter_din  <= (block_end && write_word[0]) ? {rounded_high, rounded_low, quarter_pending} : 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            region_done <= 1'b0;
        end else begin
            region_done <= write_last;
        end
    end

endmodule
