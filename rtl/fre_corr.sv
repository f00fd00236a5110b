// Correlator for the coarse and fine searches: pass sequencing, image window and lane row.
module fre_corr #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               rst_sync_n,
    input  logic               scan_en,

    // CONTROL
    input  logic               start,
    input  logic [1:0]         template_type,

    // QUARTER IMAGE
    output logic               quarter_men,
    output logic               quarter_ren,
    output logic [7:0]         quarter_addr,
    input  logic [31:0]        quarter_dout,

    // COARSE TEMPLATE
    output logic               coarse_tmpl_men,
    output logic               coarse_tmpl_ren,
    output logic [7:0]         coarse_tmpl_addr,
    input  logic [15:0]        coarse_tmpl_dout,

    // FINE TEMPLATE
    output logic               fine_tmpl_men,
    output logic               fine_tmpl_ren,
    output logic [8:0]         fine_tmpl_addr,
    input  logic [63:0]        fine_tmpl_dout,

    // REGION BANKS
    output logic [3:0]         bank_men,
    output logic               bank_ren,
    output logic [8:0]         bank_addr,
    input  logic [3:0][63:0]   bank_dout,

    // SCORE UNIT
    output logic               search_begin,
    output logic               search_fine,
    output logic               template_valid,
    output logic               template_last,
    output logic signed [15:0] template_value,
    output logic               sums_valid,
    output logic signed [29:0] sum_ti,
    output logic [17:0]        sum_i,
    output logic [25:0]        sum_ii,
    input  logic               sums_take,
    input  logic               search_abort,
    input  logic               corner_valid,
    input  logic [6:0]         corner_x,
    input  logic [6:0]         corner_y
);

    localparam int POSITIONS      = 25;                     // coarse positions per axis
    localparam int PASSES         = (POSITIONS + LANES - 1) / LANES;
    localparam int FINE_POSITIONS = 5;                      // per axis, one lane each
    localparam int BUFFER         = 40;                     // row buffer, pixels
    localparam int WINDOW         = 36;                     // five positions and 31 more pixels
    localparam int COARSE_WINDOW  = LANES + 7;
    localparam int COARSE_OFFSET  = 8;                      // row pixel 0 in the buffer
    localparam int COARSE_LAST    = 71;
    localparam int FINE_LAST      = 1039;

    typedef enum logic [1:0] {
        IDLE,
        COARSE,
        TURN,
        FINE
    } phase_t;

    // Every issued cycle sends a token down a pipeline that keeps level with its read data. The
    // token steers the row buffer (stage 3), the window and broadcast (stage 4) and the lanes
    // (stages 5 and 6), so a stall only leaves gaps in the pipeline.
    typedef struct packed {
        logic       image_read;
        logic [1:0] bank;
        logic       template_read;
        logic       shift_group;
        logic       upper_half;
        logic       shift_pixel;
        logic       mac;
        logic       row_first;
        logic       pass_first;
        logic       pass_last;
        logic       template_pass;
        logic [2:0] byte_index;
        logic [1:0] pass;
    } token_t;

    function automatic logic [3:0] pass_lanes(input logic [1:0] pass);
        int remaining;
        remaining = POSITIONS - int'(pass) * LANES;
        return (remaining < LANES) ? 4'(remaining) : 4'(LANES);
    endfunction

    // PASS SEQUENCER
    logic        search_clock_en;
    logic        search_clk;
    phase_t      phase;
    logic [1:0]  type_q;
    logic [10:0] cycle;            // cycle within the pass
    logic [4:0]  row;              // coarse row of positions, or fine pass
    logic [1:0]  pass;             // coarse pass within the row
    logic [6:0]  base_x;           // fine corner
    logic [6:0]  base_y;
    logic        fine_q;
    logic [3:0]  hold_count;       // lane sums still to be taken
    logic [3:0]  active_lanes;
    logic        pipe_busy;
    logic        last_cycle;
    logic        stall;

    assign last_cycle = (phase == COARSE) ? (cycle == 11'(COARSE_LAST)) : (cycle == 11'(FINE_LAST));

    // A pass hands its sums over with its last broadcast, so it waits there until the score
    // unit has taken every sum of the previous pass.
    assign stall = last_cycle && (hold_count != 4'd0);

    // ISSUE DECODE
    token_t      issue;
    logic        quarter_read;
    logic [7:0]  quarter_address;
    logic        coarse_read;
    logic [7:0]  coarse_address;
    logic        fine_read;
    logic [8:0]  fine_address;
    logic        bank_read;
    logic [8:0]  bank_address;

    logic [5:0]  coarse_fetch;     // cycle - 1
    logic [5:0]  coarse_broadcast; // cycle - 8
    logic [4:0]  fetch_slot;
    logic [4:0]  fetch_step;       // 0..9 pixel groups, 10..12 pixel alignment
    logic [5:0]  group;
    logic [6:0]  image_row;
    logic [9:0]  fine_broadcast;   // cycle - 16

    always_comb begin
        issue           = '0;
        quarter_read    = 1'b0;
        quarter_address = '0;
        coarse_read     = 1'b0;
        coarse_address  = '0;
        fine_read       = 1'b0;
        fine_address    = '0;
        bank_read       = 1'b0;
        bank_address    = '0;

        coarse_fetch     = cycle[5:0] - 6'd1;
        coarse_broadcast = cycle[5:0] - 6'd8;
        fetch_slot       = cycle[9:5];
        fetch_step       = cycle[4:0] - 5'd1;
        group            = {1'b0, base_x[6:2]} + {1'b0, fetch_step};
        image_row        = base_y + {2'b0, row} + {2'b0, fetch_slot};
        fine_broadcast   = cycle[9:0] - 10'd16;

        if (phase == COARSE) begin
            // image rows: eight words each, one row ahead of the broadcast
            if (cycle >= 11'd1 && cycle <= 11'd64) begin
                quarter_read       = 1'b1;
                quarter_address    = {row + {2'b0, coarse_fetch[5:3]}, coarse_fetch[2:0]};
                issue.image_read   = 1'b1;
                issue.shift_group  = 1'b1;
            end

            // template broadcast
            if (cycle >= 11'd8) begin
                coarse_read         = 1'b1;
                coarse_address      = {type_q, coarse_broadcast[5:0]};
                issue.template_read = 1'b1;
                issue.mac           = 1'b1;
                issue.row_first     = (coarse_broadcast[2:0] == 3'd0);
                issue.pass_first    = (coarse_broadcast[5:0] == 6'd0);
                issue.pass_last     = (coarse_broadcast[5:0] == 6'd63);
                issue.template_pass = (row == 5'd0) && (pass == 2'd0);
                issue.pass          = pass;
            end
        end else if (phase == FINE) begin
            // image rows: ten groups of four pixels from the corner's group on, then alignment
            if (!cycle[10] && fetch_step < 5'd13) begin
                if (fetch_step < 5'd10) begin
                    issue.shift_group = 1'b1;
                    issue.upper_half  = group[0];
                    // The last group can lie past the region's edge when it is not needed,
                    // so it is shifted in from the word already held.
                    if ((fetch_step == 5'd0 || !group[0]) && !group[5]) begin
                        bank_read        = 1'b1;
                        bank_address     = {image_row[6:2], group[4:1]};
                        issue.image_read = 1'b1;
                        issue.bank       = image_row[1:0];
                    end
                end else begin
                    issue.shift_pixel = (fetch_step - 5'd10) < {3'b0, base_x[1:0]};
                end
            end

            // template broadcast, one word per eight pixels
            if (cycle >= 11'd16) begin
                issue.mac           = 1'b1;
                issue.row_first     = (fine_broadcast[4:0] == 5'd0);
                issue.pass_first    = (fine_broadcast == 10'd0);
                issue.pass_last     = (fine_broadcast == 10'd1023);
                issue.template_pass = (row == 5'd0);
                issue.byte_index    = fine_broadcast[2:0];
                if (fine_broadcast[2:0] == 3'd0) begin
                    fine_read           = 1'b1;
                    fine_address        = {type_q, fine_broadcast[9:5], fine_broadcast[4:3]};
                    issue.template_read = 1'b1;
                end
            end
        end

        if (stall || search_abort) begin
            issue           = '0;
            quarter_read    = 1'b0;
            quarter_address = '0;
            coarse_read     = 1'b0;
            coarse_address  = '0;
            fine_read       = 1'b0;
            fine_address    = '0;
            bank_read       = 1'b0;
            bank_address    = '0;
        end
    end

    // SEQUENCER STATE
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            search_begin <= 1'b0;
        end else begin
            search_begin <= start || (!search_abort && phase == TURN && corner_valid);
        end
    end

    always_ff @(posedge search_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            phase        <= IDLE;
            type_q       <= 2'd0;
            cycle        <= '0;
            row          <= '0;
            pass         <= '0;
            base_x       <= '0;
            base_y       <= '0;
            fine_q       <= 1'b0;
            active_lanes <= '0;
        end else begin
            if (start) begin
                phase        <= COARSE;
                type_q       <= template_type;
                cycle        <= '0;
                row          <= '0;
                pass         <= '0;
                fine_q       <= 1'b0;
                active_lanes <= '0;
            end else if (search_abort) begin
                phase        <= IDLE;
                active_lanes <= '0;
            end else begin
                // The lane count changes with the first broadcast of a pass, once the last one of
                // the previous pass has left the lanes.
                case (phase)
                    COARSE: begin
                        if (cycle == 11'd8) begin
                            active_lanes <= pass_lanes(pass);
                        end
                        if (!stall) begin
                            if (last_cycle) begin
                                cycle <= '0;
                                if (pass == 2'(PASSES - 1)) begin
                                    pass <= '0;
                                    if (row == 5'(POSITIONS - 1)) begin
                                        phase <= TURN;
                                    end else begin
                                        row <= row + 5'd1;
                                    end
                                end else begin
                                    pass <= pass + 2'd1;
                                end
                            end else begin
                                cycle <= cycle + 11'd1;
                            end
                        end
                    end

                    TURN: begin
                        if (!pipe_busy) begin
                            active_lanes <= '0;
                        end
                        if (corner_valid) begin
                            phase        <= FINE;
                            base_x       <= corner_x;
                            base_y       <= corner_y;
                            fine_q       <= 1'b1;
                            cycle        <= '0;
                            row          <= '0;
                        end
                    end

                    FINE: begin
                        if (cycle == 11'd16) begin
                            active_lanes <= 4'(FINE_POSITIONS);
                        end
                        if (!stall) begin
                            if (last_cycle) begin
                                cycle <= '0;
                                if (row == 5'(FINE_POSITIONS - 1)) begin
                                    phase <= IDLE;
                                end else begin
                                    row <= row + 5'd1;
                                end
                            end else begin
                                cycle <= cycle + 11'd1;
                            end
                        end
                    end

                    default: begin
                        if (!pipe_busy) begin
                            active_lanes <= '0;
                        end
                    end
                endcase
            end
        end
    end

    assign search_fine = fine_q;

    // MEMORY REQUESTS
    always_ff @(posedge search_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            quarter_men      <= 1'b0;
            quarter_ren      <= 1'b0;
            quarter_addr     <= '0;
            coarse_tmpl_men  <= 1'b0;
            coarse_tmpl_ren  <= 1'b0;
            fine_tmpl_men    <= 1'b0;
            fine_tmpl_ren    <= 1'b0;
            bank_men         <= '0;
            bank_ren         <= 1'b0;
            bank_addr        <= '0;
        end else begin
            quarter_men      <= quarter_read;
            quarter_ren      <= quarter_read;
            quarter_addr     <= quarter_address;
            coarse_tmpl_men  <= coarse_read;
            coarse_tmpl_ren  <= coarse_read;
            fine_tmpl_men    <= fine_read;
            fine_tmpl_ren    <= fine_read;
            bank_men         <= bank_read ? (4'b0001 << issue.bank) : 4'b0000;
            bank_ren         <= bank_read;
            bank_addr        <= bank_address;
        end
    end

    // The template addresses have no reset: a core reset clears the template enables at once,
    // and the addresses, which are zero in the idle phase, at the next clk edge, which the reset
    // term of the search clock's enable provides.
    always_ff @(posedge search_clk) begin
        coarse_tmpl_addr <= coarse_address;
        fine_tmpl_addr   <= fine_address;
    end

    // TOKEN PIPELINE
    token_t token [4];
    logic   broadcast_mac;         // stage 4
    logic   broadcast_row_first;
    logic   broadcast_pass_first;
    logic   broadcast_pass_last;
    logic   broadcast_template;
    logic [1:0] broadcast_pass;
    logic   lane_mac;              // stage 5
    logic   lane_first;
    logic   lane_last;
    logic   handoff;               // stage 6

    // A start or an abort clears the side fields too, because the unit clock stops soon after
    // an abort and they would otherwise keep the aborted pass's values.
    always_ff @(posedge search_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            token                <= '{default: '0};
            broadcast_mac        <= 1'b0;
            broadcast_row_first  <= 1'b0;
            broadcast_pass_first <= 1'b0;
            broadcast_pass_last  <= 1'b0;
            broadcast_template   <= 1'b0;
            broadcast_pass       <= '0;
            lane_mac             <= 1'b0;
            lane_first           <= 1'b0;
            lane_last            <= 1'b0;
            handoff              <= 1'b0;
        end else if (start || search_abort) begin
            token                <= '{default: '0};
            broadcast_mac        <= 1'b0;
            broadcast_row_first  <= 1'b0;
            broadcast_pass_first <= 1'b0;
            broadcast_pass_last  <= 1'b0;
            broadcast_template   <= 1'b0;
            broadcast_pass       <= '0;
            lane_mac             <= 1'b0;
            lane_first           <= 1'b0;
            lane_last            <= 1'b0;
            handoff              <= 1'b0;
        end else begin
            token[0]             <= issue;
            token[1]             <= token[0];
            token[2]             <= token[1];
            token[3]             <= token[2];
            broadcast_mac        <= token[3].mac;
            broadcast_row_first  <= token[3].row_first;
            broadcast_pass_first <= token[3].pass_first;
            broadcast_pass_last  <= token[3].pass_last;
            broadcast_template   <= token[3].template_pass;
            broadcast_pass       <= token[3].pass;
            lane_mac             <= broadcast_mac;
            lane_first           <= broadcast_pass_first;
            lane_last            <= broadcast_pass_last;
            handoff              <= lane_mac && lane_last;
        end
    end

    assign pipe_busy = token[0].mac || token[1].mac || token[2].mac || token[3].mac
                     || broadcast_mac || lane_mac || handoff;

    // UNIT CLOCK
    // Runs from the start pulse until the lane count has cleared. The count clears only once the
    // last pass has left the pipeline, so it also covers the drain. The holding count stays on
    // the free clock, as the score unit's handshake.
    assign search_clock_en = start || (phase != IDLE) || (active_lanes != 4'd0) || !rst_sync_n;

    fre_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (search_clock_en),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    // READ CAPTURE
    // Coarse reads fill the low words only. The high words load in fine passes alone and keep
    // the last fine pass's data through a coarse search, which never selects them.
    logic [63:0] image_word;
    logic [63:0] template_word;
    logic [31:0] image_low;
    logic [31:0] image_high;
    logic [15:0] template_low;
    logic [47:0] template_high;
    logic [63:0] bank_word;

    logic        image_low_clock_en;
    logic        image_low_clk;
    logic        image_high_clock_en;
    logic        image_high_clk;
    logic        template_high_clock_en;
    logic        template_high_clk;

    assign bank_word              = bank_dout[token[2].bank];
    assign image_low_clock_en     = token[2].image_read;
    assign image_high_clock_en    = token[2].image_read && fine_q;
    assign template_high_clock_en = token[2].template_read && fine_q;

    fre_clock_gate u_image_low_gate (
        .clk         (clk),
        .enable      (image_low_clock_en),
        .test_enable (scan_en),
        .gated_clk   (image_low_clk)
    );

    fre_clock_gate u_image_high_gate (
        .clk         (clk),
        .enable      (image_high_clock_en),
        .test_enable (scan_en),
        .gated_clk   (image_high_clk)
    );

    fre_clock_gate u_template_high_gate (
        .clk         (clk),
        .enable      (template_high_clock_en),
        .test_enable (scan_en),
        .gated_clk   (template_high_clk)
    );

    always_ff @(posedge image_low_clk) begin
        image_low <= fine_q ? bank_word[31:0] : quarter_dout;
    end

    always_ff @(posedge image_high_clk) begin
        image_high <= bank_word[63:32];
    end

    always_ff @(posedge search_clk) begin
        if (token[2].template_read) begin
            template_low <= fine_q ? fine_tmpl_dout[15:0] : coarse_tmpl_dout;
        end
    end

    always_ff @(posedge template_high_clk) begin
        template_high <= fine_tmpl_dout[63:16];
    end

    assign image_word    = {image_high, image_low};
    assign template_word = {template_high, template_low};

    // ROW BUFFER AND BROADCAST
    // A coarse row starts at pixel COARSE_OFFSET, so the pixels below it shift only in fine
    // passes, whose ten groups refill the whole buffer before its row is taken.
    logic [BUFFER*8-1:0]                 row_buffer;     // pixel p in bits 8p+7:8p
    logic [BUFFER*8-1:0]                 row_shifted;
    logic [(BUFFER-COARSE_OFFSET)*8-1:0] buffer_high;
    logic [COARSE_OFFSET*8-1:0]          buffer_low;
    logic signed [15:0]                  coefficient;
    logic [31:0]                         pixel_group;

    logic buffer_high_clock_en;
    logic buffer_high_clk;
    logic buffer_low_clock_en;
    logic buffer_low_clk;

    assign pixel_group = token[3].upper_half ? image_word[63:32] : image_word[31:0];
    assign row_buffer  = {buffer_high, buffer_low};
    assign row_shifted = token[3].shift_group ? {pixel_group, row_buffer[BUFFER*8-1:32]}
                                              : {8'b0, row_buffer[BUFFER*8-1:8]};

    assign buffer_high_clock_en = token[3].shift_group || token[3].shift_pixel;
    assign buffer_low_clock_en  = buffer_high_clock_en && fine_q;

    fre_clock_gate u_buffer_high_gate (
        .clk         (clk),
        .enable      (buffer_high_clock_en),
        .test_enable (scan_en),
        .gated_clk   (buffer_high_clk)
    );

    fre_clock_gate u_buffer_low_gate (
        .clk         (clk),
        .enable      (buffer_low_clock_en),
        .test_enable (scan_en),
        .gated_clk   (buffer_low_clk)
    );

    always_ff @(posedge buffer_high_clk) begin
        buffer_high <= row_shifted[BUFFER*8-1:COARSE_OFFSET*8];
    end

    always_ff @(posedge buffer_low_clk) begin
        buffer_low <= row_shifted[COARSE_OFFSET*8-1:0];
    end

    always_ff @(posedge search_clk) begin
        if (token[3].mac) begin
            coefficient <= fine_q ? {8'b0, template_word[8*token[3].byte_index +: 8]}
                                  : template_word[15:0];
        end
    end

    assign template_valid = broadcast_mac && broadcast_template;
    assign template_last  = broadcast_mac && broadcast_template && broadcast_pass_last;
    assign template_value = coefficient;

    // IMAGE WINDOW
    // A coarse row spans eight broadcasts, so no lane reads past pixel COARSE_WINDOW - 1 of its
    // load. The pixels above it load and shift in fine passes only.
    logic [WINDOW*8-1:0]                 window;         // lane l reads pixel l
    logic [WINDOW*8-1:0]                 window_load;
    logic [WINDOW*8-1:0]                 window_next;
    logic [(WINDOW-COARSE_WINDOW)*8-1:0] window_high;
    logic [COARSE_WINDOW*8-1:0]          window_low;

    logic window_high_clock_en;
    logic window_high_clk;
    logic window_low_clock_en;
    logic window_low_clk;

    // fine rows are aligned in the buffer, a coarse row is taken from the pass's first position
    always_comb begin
        for (int s = 0; s < WINDOW; s++) begin
            window_load[8*s +: 8] = 8'd0;
            if (fine_q) begin
                window_load[8*s +: 8] = row_buffer[8*s +: 8];
            end else if (s < COARSE_WINDOW) begin
                for (int p = 0; p < PASSES; p++) begin
                    if (int'(broadcast_pass) == p && COARSE_OFFSET + p * LANES + s < BUFFER) begin
                        window_load[8*s +: 8] = row_buffer[8*(COARSE_OFFSET + p * LANES + s) +: 8];
                    end
                end
            end
        end
    end

    assign window      = {window_high, window_low};
    assign window_next = broadcast_row_first ? window_load : {8'b0, window[WINDOW*8-1:8]};

    assign window_low_clock_en  = broadcast_mac;
    assign window_high_clock_en = broadcast_mac && fine_q;

    fre_clock_gate u_window_low_gate (
        .clk         (clk),
        .enable      (window_low_clock_en),
        .test_enable (scan_en),
        .gated_clk   (window_low_clk)
    );

    fre_clock_gate u_window_high_gate (
        .clk         (clk),
        .enable      (window_high_clock_en),
        .test_enable (scan_en),
        .gated_clk   (window_high_clk)
    );

    always_ff @(posedge window_low_clk) begin
        window_low <= window_next[COARSE_WINDOW*8-1:0];
    end

    always_ff @(posedge window_high_clk) begin
        window_high <= window_next[WINDOW*8-1:COARSE_WINDOW*8];
    end

    // HOLDING CHAIN
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            hold_count <= '0;
        end else if (start || search_abort) begin
            hold_count <= '0;
        end else if (handoff) begin
            hold_count <= active_lanes;
        end else if (sums_take) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    assign sums_valid = (hold_count != 4'd0);

    // LANES
    logic signed [29:0] chain_ti [LANES+1];
    logic [17:0]        chain_i  [LANES+1];
    logic [25:0]        chain_ii [LANES+1];

    assign chain_ti[LANES] = '0;
    assign chain_i[LANES]  = '0;
    assign chain_ii[LANES] = '0;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic lane_active;
        logic lane_holding;

        assign lane_active  = (4'(l) < active_lanes);
        assign lane_holding = (4'(l) < hold_count);

        fre_lane u_lane (
            .clk         (clk),
            .rst_sync_n  (rst_sync_n),
            .enable      (lane_active || lane_holding),
            .test_enable (scan_en),
            .coefficient (coefficient),
            .pixel       (window[8*l +: 8]),
            .mac_valid   (lane_mac && lane_active),
            .mac_first   (lane_first),
            .mac_last    (lane_last),
            .shift       (sums_take),
            .next_sum_ti (chain_ti[l+1]),
            .next_sum_i  (chain_i[l+1]),
            .next_sum_ii (chain_ii[l+1]),
            .sum_ti      (chain_ti[l]),
            .sum_i       (chain_i[l]),
            .sum_ii      (chain_ii[l])
        );
    end

    assign sum_ti = chain_ti[0];
    assign sum_i  = chain_i[0];
    assign sum_ii = chain_ii[0];

endmodule
