// Score unit: normalized correlation scores, peak search and subpixel ray centre.
module fre_score #(
    parameter int LANES = 7
) (
    input  logic               clk,
    input  logic               rst_sync_n,
    input  logic               scan_en,

    // CORRELATOR
    input  logic               search_begin,
    input  logic               search_fine,
    input  logic               template_valid,
    input  logic               template_last,
    input  logic signed [15:0] template_value,
    input  logic               sums_valid,
    input  logic signed [29:0] sum_ti,
    input  logic [17:0]        sum_i,
    input  logic [25:0]        sum_ii,
    output logic               sums_take,
    output logic               search_abort,
    output logic               corner_valid,
    output logic [6:0]         corner_x,
    output logic [6:0]         corner_y,

    // RESULT
    output logic               done,
    output logic               failed,
    output logic signed [16:0] peak_score,
    output logic [15:0]        ray_center_x,
    output logic [15:0]        ray_center_y
);

    localparam int COARSE_TOTAL = 625;
    localparam int FINE_TOTAL   = 25;
    localparam int COARSE_ROW   = 25;
    localparam int FINE_ROW     = 5;
    localparam logic [16:0] FULL_SCALE = 17'd32768;

    // RATE
    localparam int INTERVAL = 63 / (LANES - 1);
    localparam bit TWO_PASS      = (INTERVAL >= 8);                  // wide products in two passes
    localparam int DIVIDE_BITS   = (20 + INTERVAL - 1) / INTERVAL;   // quotient bits a cycle
    localparam int DIVIDE_CYCLES = (20 + DIVIDE_BITS - 1) / DIVIDE_BITS;
    localparam int QUOTIENT      = DIVIDE_BITS * DIVIDE_CYCLES;      // 20 or 21 bits
    localparam int FRACTION      = QUOTIENT - 2;                     // fraction bits of a score
    localparam int STAGES        = TWO_PASS ? 2 : 3;
    localparam int SETUP         = TWO_PASS ? 5 : 4;                 // template steps in RUN
    localparam int FRAME_BITS    = $clog2(INTERVAL);
    localparam int PRODUCT_WIDTH = TWO_PASS ? 34 : 40;

    typedef enum logic [3:0] {
        IDLE,
        TEMPLATE,
        RUN,
        CORNER,
        OFFSET_X,
        DIVIDE_X,
        OFFSET_Y,
        DIVIDE_Y,
        FINISH
    } state_t;

    // Mantissa of the top 16 bits and bit length of a non-negative value.
    function automatic logic [21:0] normalize(input logic [42:0] value);
        logic [5:0] length;
        length = '0;
        for (int b = 0; b < 43; b++) begin
            if (value[b]) begin
                length = 6'(b + 1);
            end
        end
        return {length, 16'({value, 16'd0} >> length)};
    endfunction

    // Steps of restoring division of the remainder by four times the divisor.
    function automatic logic [QUOTIENT+33:0] divide_steps(input logic [33:0]         remainder,
                                                          input logic [QUOTIENT-1:0] quotient,
                                                          input logic [31:0]         divisor);
        logic [34:0]         doubled;
        logic [34:0]         difference;
        logic [33:0]         partial;
        logic [QUOTIENT-1:0] bits;
        partial = remainder;
        bits    = quotient;
        for (int step = 0; step < DIVIDE_BITS; step++) begin
            doubled    = {partial, 1'b0};
            difference = doubled - {1'b0, divisor, 2'b00};
            if (!difference[34]) begin
                partial = difference[33:0];
                bits    = {bits[QUOTIENT-2:0], 1'b1};
            end else begin
                partial = doubled[33:0];
                bits    = {bits[QUOTIENT-2:0], 1'b0};
            end
        end
        return {partial, bits};
    endfunction

    state_t state;
    logic   fine_q;
    logic   abort_q;
    logic   done_q;
    logic   failed_q;
    logic   run;

    assign run = (state == RUN);

    // UNIT CLOCK
    // Runs through a search and in the cycle after an abort, because the product register still
    // changes in that cycle.
    logic score_clock_en;
    logic score_clk;

    assign score_clock_en = search_begin || (state != IDLE) || abort_q;

    fre_clock_gate u_score_gate (
        .clk         (clk),
        .enable      (score_clock_en),
        .test_enable (scan_en),
        .gated_clk   (score_clk)
    );

    // TEMPLATE SUMS
    logic signed [21:0] sum_t;
    logic [36:0]        sum_tt;
    logic               square_pending;
    logic [15:0]        template_magnitude;
    logic [21:0]        sum_t_magnitude;
    logic [5:0]         length_t;
    logic [15:0]        mantissa_t;

    assign template_magnitude = template_value[15] ? 16'(-template_value) : 16'(template_value);
    assign sum_t_magnitude    = sum_t[21] ? 22'(-sum_t) : 22'(sum_t);

    // TEMPLATE SETUP
    // DT is formed in the first cycles of RUN, beside the first position, so that the first sums
    // are taken as soon as they are offered. Sums are taken from setup step 3 on, when the
    // multiplier starts the last partial product of ST^2, and the position's own steps then come
    // after every setup step that shares their hardware.
    logic [2:0] setup;              // steps still to run
    logic       variance_start;
    logic       variance_cross;
    logic       variance_high;
    logic       template_normal;

    assign variance_start  = (setup == 3'(SETUP - 1));
    assign variance_cross  = TWO_PASS && (setup == 3'd3);
    assign variance_high   = (setup == 3'd2);
    assign template_normal = (setup == 3'd1);

    // FRAME
    // The frame counter waits in cycle 0 for the next sums, and runs on to empty the stages once
    // every position has been taken. A pass's sums are then taken from the cycle they are
    // offered, one every INTERVAL cycles.
    logic [FRAME_BITS-1:0] frame;
    logic [9:0]            taken;
    logic [9:0]            total;
    logic                  all_taken;       // taken == total, for the clock gates
    logic                  take;
    logic                  advance;
    logic [STAGES-1:0]     stage_valid;     // terms first, divider last
    logic                  score_valid;

    logic signed [29:0] ti_a;
    logic [17:0]        i_a;
    logic [25:0]        ii_a;
    logic signed [41:0] numerator;       // N
    logic [42:0]        variance;        // DI, or DT while the template is set up

    logic [15:0]        mantissa_n;
    logic [5:0]         length_n;
    logic               zero_n;
    logic               negative_n;
    logic [15:0]        mantissa_i;
    logic [5:0]         length_i;
    logic               zero_i;
    logic [31:0]        square_q;
    logic [31:0]        divisor_q;

    logic signed [8:0]  shift_term;      // for the divider, from the terms stage
    logic               zero_term;
    logic               negative_term;

    logic [33:0]         remainder_c;
    logic [QUOTIENT-1:0] quotient_c;
    logic signed [8:0]   shift_c;
    logic                zero_c;
    logic                negative_c;

    logic signed [16:0] score_d;

    // position steps
    logic numerator_start;
    logic numerator_high;
    logic image_start;
    logic image_high;
    logic numerator_normal;
    logic image_normal;
    logic dividing;
    logic subpixel;

    logic numerator_clock_en;
    logic numerator_clk;

    // MULTIPLIER AND SCHEDULE
    logic [PRODUCT_WIDTH-1:0] product_q;

    if (TWO_PASS) begin : g_two_pass
        // The wide products take their first operand in 11-bit slices on two passes. Template
        // squares arrive one a cycle, so the multiplier is no narrower than 16 bits.
        //   setup 5, 4, 3   L*L, H*2L, H*H, with L and H the halves of ST
        //   cycle 1, 2      ST*SI, low slice then high
        //   cycle 3, 4      SI*SI, low slice then high
        //   cycle 5         mN*mN
        //   cycle 7         mT*mI, held to cycle 0 for the divider
        logic [15:0] multiplicand;
        logic [17:0] multiplier;

        always_comb begin
            multiplicand = mantissa_t;
            multiplier   = 18'(mantissa_i);
            if (state == TEMPLATE) begin
                multiplicand = template_magnitude;
                multiplier   = 18'(template_magnitude);
            end else if (setup == 3'd5) begin
                multiplicand = 16'(sum_t_magnitude[10:0]);
                multiplier   = 18'(sum_t_magnitude[10:0]);
            end else if (setup == 3'd4) begin
                multiplicand = 16'(sum_t_magnitude[21:11]);
                multiplier   = 18'({sum_t_magnitude[10:0], 1'b0});
            end else if (setup == 3'd3) begin
                multiplicand = 16'(sum_t_magnitude[21:11]);
                multiplier   = 18'(sum_t_magnitude[21:11]);
            end else if (run) begin
                case (frame)
                    FRAME_BITS'(1): begin
                        multiplicand = 16'(sum_t_magnitude[10:0]);
                        multiplier   = i_a;
                    end
                    FRAME_BITS'(2): begin
                        multiplicand = 16'(sum_t_magnitude[21:11]);
                        multiplier   = i_a;
                    end
                    FRAME_BITS'(3): begin
                        multiplicand = 16'(i_a[10:0]);
                        multiplier   = i_a;
                    end
                    FRAME_BITS'(4): begin
                        multiplicand = 16'(i_a[17:11]);
                        multiplier   = i_a;
                    end
                    FRAME_BITS'(5): begin
                        multiplicand = mantissa_n;
                        multiplier   = 18'(mantissa_n);
                    end
                    default: ;
                endcase
            end
        end

        always_ff @(posedge score_clk) begin
            product_q <= multiplicand * multiplier;
        end

        assign numerator_start  = run && (frame == FRAME_BITS'(2));
        assign numerator_high   = run && (frame == FRAME_BITS'(3));
        assign image_start      = run && (frame == FRAME_BITS'(4));
        assign image_high       = run && (frame == FRAME_BITS'(5));
        assign numerator_normal = run && (frame == FRAME_BITS'(4));
        assign image_normal     = run && (frame == FRAME_BITS'(6));

        // a position's terms are all formed within its own frame
        assign shift_term    = 9'sd15 + 9'($signed({1'b0, length_n, 1'b0})) - 9'($signed({1'b0, length_t}))
                             - 9'($signed({1'b0, length_i}));
        assign zero_term     = zero_n || zero_i;
        assign negative_term = negative_n;
    end else begin : g_one_pass
        // Every product in one pass. The mantissa products belong to the position before.
        //   setup 4, 3   ST*ST, low 18 bits then high 4
        //   cycle 1      ST*SI
        //   cycle 2      SI*SI
        //   cycle 3      mN*mN
        //   cycle 4      mT*mI, held to cycle 0 for the divider
        logic [21:0] multiplicand;
        logic [17:0] multiplier;
        logic        product_hold;

        always_comb begin
            multiplicand = '0;
            multiplier   = '0;
            if (state == TEMPLATE) begin
                multiplicand = 22'(template_magnitude);
                multiplier   = 18'(template_magnitude);
            end else if (setup == 3'd4) begin
                multiplicand = sum_t_magnitude;
                multiplier   = sum_t_magnitude[17:0];
            end else if (setup == 3'd3) begin
                multiplicand = sum_t_magnitude;
                multiplier   = 18'(sum_t_magnitude[21:18]);
            end else if (run) begin
                case (frame)
                    FRAME_BITS'(1): begin
                        multiplicand = sum_t_magnitude;
                        multiplier   = i_a;
                    end
                    FRAME_BITS'(2): begin
                        multiplicand = 22'(i_a);
                        multiplier   = i_a;
                    end
                    FRAME_BITS'(3): begin
                        multiplicand = 22'(mantissa_n);
                        multiplier   = 18'(mantissa_n);
                    end
                    FRAME_BITS'(4): begin
                        multiplicand = 22'(mantissa_t);
                        multiplier   = 18'(mantissa_i);
                    end
                    default: ;
                endcase
            end
        end

        assign product_hold = run && setup == '0 && (frame == '0 || frame > FRAME_BITS'(4));

        always_ff @(posedge score_clk) begin
            if (!product_hold) begin
                product_q <= multiplicand * multiplier;
            end
        end

        assign numerator_start  = run && (frame == FRAME_BITS'(2));
        assign numerator_high   = 1'b0;
        assign image_start      = run && (frame == FRAME_BITS'(3));
        assign image_high       = 1'b0;
        assign numerator_normal = run && (frame == FRAME_BITS'(3));
        assign image_normal     = run && (frame == FRAME_BITS'(4));

        // The mantissa registers take the next position's values in the cycles that read them,
        // so the divider's terms are kept from cycle 3.
        logic signed [8:0] shift_next;
        logic              zero_next;
        logic              negative_next;

        always_ff @(posedge numerator_clk) begin
            if (numerator_normal) begin
                shift_next    <= 9'sd15 + 9'($signed({1'b0, length_n, 1'b0})) - 9'($signed({1'b0, length_t}))
                               - 9'($signed({1'b0, length_i}));
                zero_next     <= zero_n || zero_i;
                negative_next <= negative_n;
            end
        end

        assign shift_term    = shift_next;
        assign zero_term     = zero_next;
        assign negative_term = negative_next;
    end

    // ADDER AND SUBTRACTOR
    // N and the running sum of T^2 share one adder, DI and DT one subtractor. A second pass
    // adds its partial product 11 bits up.
    logic [5:0]         scale;            // log2 of the pixel count
    logic signed [41:0] addend;
    logic signed [41:0] increment;
    logic signed [41:0] sum;
    logic               variance_load;
    logic [42:0]        minuend;
    logic [42:0]        subtrahend;
    logic [42:0]        difference;

    assign scale         = fine_q ? 6'd10 : 6'd6;
    assign variance_load = variance_start || variance_cross || variance_high || image_start || image_high;

    always_comb begin
        if (square_pending) begin
            addend    = 42'(sum_tt);
            increment = 42'(product_q);
            sum       = addend + increment;
        end else begin
            addend    = numerator_high ? numerator : 42'(ti_a) <<< scale;
            increment = numerator_high ? 42'(product_q) << 11 : 42'(product_q);
            sum       = sum_t[21] ? addend + increment : addend - increment;
        end

        if (variance_start) begin
            minuend = 43'(sum_tt) << scale;
        end else if (image_start) begin
            minuend = 43'(ii_a) << scale;
        end else begin
            minuend = variance;
        end

        if (variance_high) begin
            subtrahend = 43'(product_q) << (TWO_PASS ? 22 : 18);
        end else if (variance_cross || image_high) begin
            subtrahend = 43'(product_q) << 11;
        end else begin
            subtrahend = 43'(product_q);
        end
        difference = minuend - subtrahend;
    end

    // NORMALIZER
    logic [42:0] normal_input;
    logic [21:0] normal;

    always_comb begin
        if (numerator_normal) begin
            normal_input = numerator[41] ? 43'(-numerator) : 43'(numerator);
        end else begin
            normal_input = variance;
        end
    end

    assign normal = normalize(normal_input);

    // DIVIDER
    // The mantissa quotient is formed with FRACTION fraction bits and then shifted by the
    // exponent difference, so one fixed-length division serves every exponent.
    logic [QUOTIENT+33:0] divided;
    logic [QUOTIENT-1:0]  quotient_shifted;
    logic [16:0]          score_magnitude;
    logic signed [16:0]   score_final;

    assign divided = divide_steps(remainder_c, quotient_c, divisor_q);

    always_comb begin
        quotient_shifted = divided[QUOTIENT-1:0] >> (5'(FRACTION) - 5'(shift_c));
        if (zero_c || shift_c < -9'sd1) begin
            score_magnitude = '0;
        end else if (shift_c > 9'sd16 || quotient_shifted > QUOTIENT'(FULL_SCALE)) begin
            score_magnitude = FULL_SCALE;
        end else begin
            score_magnitude = quotient_shifted[16:0];
        end
        score_final = negative_c ? -$signed(score_magnitude) : $signed(score_magnitude);
    end

    // PEAK SEARCH
    logic [9:0]         scored;
    logic [4:0]         position_x;
    logic [4:0]         position_y;
    logic signed [16:0] best;
    logic [4:0]         best_x;
    logic [4:0]         best_y;
    logic signed [16:0] best_left;
    logic signed [16:0] best_right;
    logic signed [16:0] best_up;
    logic signed [16:0] best_down;
    logic signed [16:0] history [5];     // the last five scores, newest first
    logic [4:0]         row_last;

    assign row_last = fine_q ? 5'(FINE_ROW - 1) : 5'(COARSE_ROW - 1);
    assign total    = fine_q ? 10'(FINE_TOTAL) : 10'(COARSE_TOTAL);
    assign take     = run && (setup < 3'd4) && (frame == '0) && sums_valid && (taken != total);
    assign advance  = run && (frame == '0) && (take || taken == total);

    assign sums_take = take;

    // SUBPIXEL
    // The parabola vertex (left - right) * 128 / (left - 2 * peak + right) runs on the score
    // divider with the divisor scaled by 2^14, which leaves QUOTIENT - 16 extra fraction bits.
    // The peak lies above its left neighbour and not below its right one, so the quotient never
    // exceeds 128 in magnitude.
    logic               axis_y;
    logic signed [16:0] side_left;
    logic signed [16:0] side_right;
    logic signed [17:0] side_difference;
    logic [16:0]        side_magnitude;
    logic signed [18:0] curvature;
    logic [23:0]        vertex_numerator;
    logic [17:0]        vertex_denominator;
    logic               interior;
    logic               vertex_negative;
    logic signed [8:0]  vertex;
    logic signed [8:0]  offset_x;
    logic signed [8:0]  offset_y;

    assign axis_y          = (state == OFFSET_Y) || (state == DIVIDE_Y);
    assign side_left       = axis_y ? best_up : best_left;
    assign side_right      = axis_y ? best_down : best_right;
    assign side_difference = 18'(side_left) - 18'(side_right);
    assign curvature       = 19'(side_left) + 19'(side_right) - 19'(best) - 19'(best);

    assign side_magnitude     = side_difference[17] ? 17'(-side_difference) : 17'(side_difference);
    assign vertex_numerator   = {side_magnitude, 7'd0};
    assign vertex_denominator = curvature[18] ? 18'(-curvature) : 18'(curvature);
    assign interior           = axis_y ? (best_y != 5'd0 && best_y != 5'(FINE_ROW - 1))
                                       : (best_x != 5'd0 && best_x != 5'(FINE_ROW - 1));
    assign vertex             = vertex_negative ? -$signed({1'b0, divided[QUOTIENT-16 +: 8]})
                                                : $signed({1'b0, divided[QUOTIENT-16 +: 8]});

    function automatic logic [6:0] fine_corner(input logic [4:0] peak);
        if (peak == 5'd0) begin
            return 7'd0;
        end else if (peak >= 5'd24) begin
            return 7'd92;
        end
        return {peak, 2'b00} - 7'd2;
    endfunction

    // CONTROL
    // The state and the pulses to the correlator and the sequencer stay on the free clock.
    logic flat_template;

    assign flat_template = template_normal && (variance == 43'd0);

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            state        <= IDLE;
            abort_q      <= 1'b0;
            done_q       <= 1'b0;
            failed_q     <= 1'b0;
            corner_valid <= 1'b0;
        end else begin
            abort_q      <= 1'b0;
            done_q       <= 1'b0;
            corner_valid <= 1'b0;

            if (search_begin) begin
                state <= TEMPLATE;
            end else begin
                case (state)
                    TEMPLATE: begin
                        if (template_valid && template_last) begin
                            state <= RUN;
                        end
                    end

                    RUN: begin
                        // A flat template has no score anywhere, so the search stops here. The
                        // correlator's abort drops any sums taken meanwhile.
                        if (flat_template) begin
                            state    <= IDLE;
                            abort_q  <= 1'b1;
                            done_q   <= 1'b1;
                            failed_q <= 1'b1;
                        end
                        if (scored == total) begin
                            state <= fine_q ? OFFSET_X : CORNER;
                        end
                    end

                    CORNER: begin
                        corner_valid <= 1'b1;
                        state        <= IDLE;
                    end

                    OFFSET_X: begin
                        state <= (interior && curvature != 19'sd0) ? DIVIDE_X : OFFSET_Y;
                    end

                    DIVIDE_X: begin
                        if (frame == FRAME_BITS'(DIVIDE_CYCLES - 1)) begin
                            state <= OFFSET_Y;
                        end
                    end

                    OFFSET_Y: begin
                        state <= (interior && curvature != 19'sd0) ? DIVIDE_Y : FINISH;
                    end

                    DIVIDE_Y: begin
                        if (frame == FRAME_BITS'(DIVIDE_CYCLES - 1)) begin
                            state <= FINISH;
                        end
                    end

                    FINISH: begin
                        done_q   <= 1'b1;
                        failed_q <= 1'b0;
                        state    <= IDLE;
                    end

                    default: ;
                endcase
            end
        end
    end

    // FRAME COUNTERS
    always_ff @(posedge score_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            fine_q         <= 1'b0;
            frame          <= '0;
            taken          <= '0;
            all_taken      <= 1'b0;
            scored         <= '0;
            square_pending <= 1'b0;
            setup          <= '0;
            stage_valid    <= '0;
            score_valid    <= 1'b0;
        end else begin
            score_valid    <= 1'b0;
            square_pending <= (state == TEMPLATE) && template_valid;

            if (search_begin) begin
                fine_q      <= search_fine;
                setup       <= '0;
                frame       <= '0;
                taken       <= '0;
                all_taken   <= 1'b0;
                scored      <= '0;
                stage_valid <= '0;
            end else begin
                case (state)
                    TEMPLATE: begin
                        if (template_valid && template_last) begin
                            setup <= 3'(SETUP);
                        end
                    end

                    RUN: begin
                        if (setup != '0) begin
                            setup <= setup - 3'd1;
                        end
                        if (frame != '0 || advance) begin
                            frame <= (frame == FRAME_BITS'(INTERVAL - 1)) ? '0 : frame + 1'b1;
                        end
                        if (take) begin
                            taken     <= taken + 10'd1;
                            all_taken <= (taken == total - 10'd1);
                        end
                        if (advance) begin
                            stage_valid <= STAGES'({stage_valid, take});
                            score_valid <= stage_valid[STAGES-1];
                        end
                        if (score_valid) begin
                            scored <= scored + 10'd1;
                        end
                    end

                    OFFSET_X, OFFSET_Y: begin
                        frame <= '0;
                    end

                    DIVIDE_X, DIVIDE_Y: begin
                        frame <= frame + 1'b1;
                    end

                    default: ;
                endcase
            end
        end
    end

    // RESULTS
    logic result_clock_en;
    logic result_clk;

    assign result_clock_en = (state == CORNER) || (state == FINISH) || template_normal;

    fre_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_clock_en),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            corner_x     <= '0;
            corner_y     <= '0;
            peak_score   <= '0;
            ray_center_x <= '0;
            ray_center_y <= '0;
        end else if (!search_begin) begin
            case (state)
                RUN: begin
                    if (flat_template) begin
                        peak_score   <= '0;
                        ray_center_x <= '0;
                        ray_center_y <= '0;
                    end
                end

                CORNER: begin
                    corner_x <= fine_corner(best_x);
                    corner_y <= fine_corner(best_y);
                end

                FINISH: begin
                    peak_score   <= best;
                    ray_center_x <= {1'b0, corner_x + 7'(best_x) + 7'd15, 8'd128} + 16'(offset_x);
                    ray_center_y <= {1'b0, corner_y + 7'(best_y) + 7'd15, 8'd128} + 16'(offset_y);
                end

                default: ;
            endcase
        end
    end

    assign search_abort = abort_q;
    assign done         = done_q;
    assign failed       = failed_q;

    // TEMPLATE DATAPATH
    logic template_clock_en;
    logic template_clk;

    assign template_clock_en = search_begin || template_valid || square_pending;

    fre_clock_gate u_template_gate (
        .clk         (clk),
        .enable      (template_clock_en),
        .test_enable (scan_en),
        .gated_clk   (template_clk)
    );

    always_ff @(posedge template_clk) begin
        if (search_begin) begin
            sum_t  <= '0;
            sum_tt <= '0;
        end else begin
            if (state == TEMPLATE && template_valid) begin
                sum_t <= sum_t + 22'(template_value);
            end
            if (square_pending) begin
                sum_tt <= sum[36:0];
            end
        end
    end

    // POSITION DATAPATH
    // Each group is clocked only in the frame steps that load it. The advance and divider gates
    // open on offered sums rather than on a take, to keep the taken count's compare out of
    // their enables.
    logic variance_clock_en;
    logic variance_clk;
    logic advance_clock_en;
    logic advance_clk;
    logic divider_clock_en;
    logic divider_clk;

    assign dividing = run && frame != '0 && frame < FRAME_BITS'(DIVIDE_CYCLES);
    assign subpixel = (state == OFFSET_X) || (state == DIVIDE_X) || (state == OFFSET_Y) || (state == DIVIDE_Y);

    assign variance_clock_en  = variance_load || image_normal || template_normal;
    assign numerator_clock_en = numerator_start || numerator_high || numerator_normal;
    assign advance_clock_en   = (run && frame == '0 && (sums_valid || all_taken)) || subpixel;
    assign divider_clock_en   = (run && (frame != '0 || sums_valid || all_taken)) || subpixel;

    fre_clock_gate u_variance_gate (
        .clk         (clk),
        .enable      (variance_clock_en),
        .test_enable (scan_en),
        .gated_clk   (variance_clk)
    );

    fre_clock_gate u_numerator_gate (
        .clk         (clk),
        .enable      (numerator_clock_en),
        .test_enable (scan_en),
        .gated_clk   (numerator_clk)
    );

    fre_clock_gate u_advance_gate (
        .clk         (clk),
        .enable      (advance_clock_en),
        .test_enable (scan_en),
        .gated_clk   (advance_clk)
    );

    fre_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (divider_clock_en),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    // variance, image and template normals
    always_ff @(posedge variance_clk) begin
        if (variance_load) begin
            variance <= difference;
        end

        if (image_normal) begin
            square_q   <= product_q[31:0];
            length_i   <= normal[21:16];
            mantissa_i <= normal[15:0];
            zero_i     <= (variance == 43'd0);
        end

        if (template_normal) begin
            length_t   <= normal[21:16];
            mantissa_t <= normal[15:0];
        end
    end

    // numerator and its normal
    always_ff @(posedge numerator_clk) begin
        if (numerator_start || numerator_high) begin
            numerator <= sum;
        end

        if (numerator_normal) begin
            length_n   <= normal[21:16];
            mantissa_n <= normal[15:0];
            zero_n     <= (numerator == 42'sd0);
            negative_n <= numerator[41];
        end
    end

    // sums taken, divider terms and subpixel offsets
    always_ff @(posedge advance_clk) begin
        if (advance) begin
            if (take) begin
                ti_a <= sum_ti;
                i_a  <= sum_i;
                ii_a <= sum_ii;
            end
            divisor_q  <= product_q[31:0];
            shift_c    <= shift_term;
            zero_c     <= zero_term;
            negative_c <= negative_term;
            score_d    <= score_final;
        end

        if (state == OFFSET_X || state == OFFSET_Y) begin
            divisor_q       <= {vertex_denominator, 14'd0};
            vertex_negative <= side_difference[17] ^ curvature[18];
        end
        if (state == OFFSET_X) begin
            offset_x <= '0;
        end
        if (state == OFFSET_Y) begin
            offset_y <= '0;
        end
        if (state == DIVIDE_X && frame == FRAME_BITS'(DIVIDE_CYCLES - 1)) begin
            offset_x <= vertex;
        end
        if (state == DIVIDE_Y && frame == FRAME_BITS'(DIVIDE_CYCLES - 1)) begin
            offset_y <= vertex;
        end
    end

    // divider steps, shared by the score and the subpixel vertex
    always_ff @(posedge divider_clk) begin
        if (advance) begin
            remainder_c <= {2'b00, square_q};
            quotient_c  <= '0;
        end else if (dividing) begin
            {remainder_c, quotient_c} <= divided;
        end

        if (state == OFFSET_X || state == OFFSET_Y) begin
            remainder_c <= 34'(vertex_numerator);
            quotient_c  <= '0;
        end
        if (state == DIVIDE_X || state == DIVIDE_Y) begin
            {remainder_c, quotient_c} <= divided;
        end
    end

    // PEAK TRACKING
    // Ties keep the earlier position. The four neighbours of the running peak are kept for the
    // subpixel step: left and up from the history, right and down as they arrive.
    logic better;

    logic peak_clock_en;
    logic peak_clk;

    assign better        = (scored == 10'd0) || (score_d > best);
    assign peak_clock_en = search_begin || score_valid;

    fre_clock_gate u_peak_gate (
        .clk         (clk),
        .enable      (peak_clock_en),
        .test_enable (scan_en),
        .gated_clk   (peak_clk)
    );

    always_ff @(posedge peak_clk) begin
        if (search_begin) begin
            position_x <= '0;
            position_y <= '0;
        end else if (run && score_valid) begin
            if (better) begin
                best      <= score_d;
                best_x    <= position_x;
                best_y    <= position_y;
                best_left <= history[0];
                best_up   <= history[4];
            end else begin
                if (position_y == best_y && position_x == best_x + 5'd1) begin
                    best_right <= score_d;
                end
                if (position_x == best_x && position_y == best_y + 5'd1) begin
                    best_down <= score_d;
                end
            end
            history[0] <= score_d;
            for (int k = 1; k < 5; k++) begin
                history[k] <= history[k-1];
            end
            if (position_x == row_last) begin
                position_x <= '0;
                position_y <= position_y + 5'd1;
            end else begin
                position_x <= position_x + 5'd1;
            end
        end
    end

endmodule
