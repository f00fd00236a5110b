// Score unit: normalized correlation scores, peak search and subpixel ray centre.
module fre_score (
    input  logic               clk,
    input  logic               rst_sync_n,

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

    typedef enum logic [3:0] {
        IDLE,
        TEMPLATE,
        SQUARE,
        SQUARE_HIGH,
        VARIANCE,
        NORMALIZE,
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

    // Four steps of restoring division of the remainder by four times the divisor.
    function automatic logic [53:0] divide_steps(input logic [33:0] remainder,
                                                 input logic [19:0] quotient,
                                                 input logic [31:0] divisor);
        logic [34:0] doubled;
        logic [34:0] difference;
        logic [33:0] partial;
        logic [19:0] bits;
        partial = remainder;
        bits    = quotient;
        for (int step = 0; step < 4; step++) begin
            doubled    = {partial, 1'b0};
            difference = doubled - {1'b0, divisor, 2'b00};
            if (!difference[34]) begin
                partial = difference[33:0];
                bits    = {bits[18:0], 1'b1};
            end else begin
                partial = doubled[33:0];
                bits    = {bits[18:0], 1'b0};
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

    // FRAME OF FIVE CYCLES
    // One position enters every five cycles, so twelve lanes are drained well inside a coarse
    // pass. In each frame the shared multiplier forms ST*SI and SI*SI of the newest position and
    // the two mantissa products of the one before it, and the divider works on the one before that.
    logic [2:0]         frame;
    logic [9:0]         taken;
    logic [9:0]         total;
    logic               take;

    logic               valid_a;
    logic signed [29:0] ti_a;
    logic [17:0]        i_a;
    logic [25:0]        ii_a;
    logic signed [41:0] numerator;       // N
    logic [42:0]        variance;        // DI, or DT while the template is set up

    logic               valid_b;
    logic [15:0]        mantissa_n;
    logic [5:0]         length_n;
    logic               zero_n;
    logic               negative_n;
    logic [15:0]        mantissa_i;
    logic [5:0]         length_i;
    logic               zero_i;

    logic signed [8:0]  shift_next;      // B stage terms kept for the divider
    logic               zero_next;
    logic               negative_next;
    logic [31:0]        square_q;
    logic [31:0]        divisor_q;

    logic               valid_c;
    logic [33:0]        remainder_c;
    logic [19:0]        quotient_c;
    logic signed [8:0]  shift_c;
    logic               zero_c;
    logic               negative_c;

    logic               valid_d;
    logic signed [16:0] score_d;

    // MULTIPLIER
    logic [21:0] multiplicand;
    logic [17:0] multiplier;
    logic [39:0] product_q;

    always_comb begin
        multiplicand = '0;
        multiplier   = '0;
        case (state)
            TEMPLATE: begin
                multiplicand = 22'(template_magnitude);
                multiplier   = 18'(template_magnitude);
            end
            SQUARE: begin
                multiplicand = sum_t_magnitude;
                multiplier   = sum_t_magnitude[17:0];
            end
            SQUARE_HIGH: begin
                multiplicand = sum_t_magnitude;
                multiplier   = 18'(sum_t_magnitude[21:18]);
            end
            RUN: begin
                case (frame)
                    3'd1: begin
                        multiplicand = sum_t_magnitude;
                        multiplier   = i_a;
                    end
                    3'd2: begin
                        multiplicand = 22'(i_a);
                        multiplier   = i_a;
                    end
                    3'd3: begin
                        multiplicand = 22'(mantissa_n);
                        multiplier   = 18'(mantissa_n);
                    end
                    3'd4: begin
                        multiplicand = 22'(mantissa_t);
                        multiplier   = 18'(mantissa_i);
                    end
                    default: ;
                endcase
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        product_q <= multiplicand * multiplier;
    end

    // ADDER AND SUBTRACTOR
    // N and the running sum of T^2 share one adder, DI and DT one subtractor.
    logic [5:0]         scale;            // log2 of the pixel count
    logic signed [41:0] addend;
    logic signed [41:0] sum;
    logic [42:0]        minuend;
    logic [42:0]        subtrahend;
    logic [42:0]        difference;

    assign scale = fine_q ? 6'd10 : 6'd6;

    always_comb begin
        if (run) begin
            addend = 42'(ti_a) <<< scale;
            sum    = sum_t[21] ? addend + 42'(product_q) : addend - 42'(product_q);
        end else begin
            addend = 42'(sum_tt);
            sum    = addend + 42'(product_q);
        end

        case (state)
            RUN:         minuend = 43'(ii_a) << scale;
            SQUARE_HIGH: minuend = 43'(sum_tt) << scale;
            default:     minuend = variance;
        endcase
        subtrahend = (state == VARIANCE) ? {product_q[24:0], 18'd0} : 43'(product_q);
        difference = minuend - subtrahend;
    end

    // NORMALIZER
    logic [42:0] normal_input;
    logic [21:0] normal;

    always_comb begin
        if (run && frame == 3'd3) begin
            normal_input = numerator[41] ? 43'(-numerator) : 43'(numerator);
        end else begin
            normal_input = variance;
        end
    end

    assign normal = normalize(normal_input);

    // DIVIDER
    // The mantissa quotient is formed with 18 fraction bits and then shifted by the exponent
    // difference, so one fixed-length division serves every exponent.
    logic [53:0]        divided;
    logic [19:0]        quotient_shifted;
    logic [16:0]        score_magnitude;
    logic signed [16:0] score_final;

    assign divided = divide_steps(remainder_c, quotient_c, divisor_q);

    always_comb begin
        quotient_shifted = divided[19:0] >> (5'd18 - 5'(shift_c));
        if (zero_c || shift_c < -9'sd1) begin
            score_magnitude = '0;
        end else if (shift_c > 9'sd16 || quotient_shifted > 20'(FULL_SCALE)) begin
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
    assign take     = run && (frame == 3'd0) && sums_valid && (taken != total);

    assign sums_take = take;

    // SUBPIXEL
    // The parabola vertex (left - right) * 128 / (left - 2 * peak + right) runs on the score
    // divider with the divisor scaled by 2^14, which leaves four extra fraction bits. The peak
    // lies above its left neighbour and not below its right one, so the quotient never exceeds
    // 128 in magnitude.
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
    assign vertex             = vertex_negative ? -$signed({1'b0, divided[11:4]}) : $signed({1'b0, divided[11:4]});

    function automatic logic [6:0] fine_corner(input logic [4:0] peak);
        if (peak == 5'd0) begin
            return 7'd0;
        end else if (peak >= 5'd24) begin
            return 7'd92;
        end
        return {peak, 2'b00} - 7'd2;
    endfunction

    // CONTROL
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            state          <= IDLE;
            fine_q         <= 1'b0;
            frame          <= '0;
            taken          <= '0;
            scored         <= '0;
            square_pending <= 1'b0;
            valid_a        <= 1'b0;
            valid_b        <= 1'b0;
            valid_c        <= 1'b0;
            valid_d        <= 1'b0;
            abort_q        <= 1'b0;
            done_q         <= 1'b0;
            failed_q       <= 1'b0;
            corner_valid   <= 1'b0;
            corner_x       <= '0;
            corner_y       <= '0;
            peak_score     <= '0;
            ray_center_x   <= '0;
            ray_center_y   <= '0;
        end else begin
            abort_q        <= 1'b0;
            done_q         <= 1'b0;
            corner_valid   <= 1'b0;
            square_pending <= (state == TEMPLATE) && template_valid;

            if (search_begin) begin
                state   <= TEMPLATE;
                fine_q  <= search_fine;
                frame   <= '0;
                taken   <= '0;
                scored  <= '0;
                valid_a <= 1'b0;
                valid_b <= 1'b0;
                valid_c <= 1'b0;
                valid_d <= 1'b0;
            end else begin
                case (state)
                    TEMPLATE: begin
                        if (template_valid && template_last) begin
                            state <= SQUARE;
                        end
                    end

                    SQUARE: begin
                        state <= SQUARE_HIGH;
                    end

                    SQUARE_HIGH: begin
                        state <= VARIANCE;
                    end

                    VARIANCE: begin
                        state <= NORMALIZE;
                    end

                    NORMALIZE: begin
                        // A flat template has no score anywhere, so the search stops here.
                        if (variance == 43'd0) begin
                            state        <= IDLE;
                            abort_q      <= 1'b1;
                            done_q       <= 1'b1;
                            failed_q     <= 1'b1;
                            peak_score   <= '0;
                            ray_center_x <= '0;
                            ray_center_y <= '0;
                        end else begin
                            state <= RUN;
                            frame <= '0;
                        end
                    end

                    RUN: begin
                        frame <= (frame == 3'd4) ? 3'd0 : frame + 3'd1;
                        if (take) begin
                            taken <= taken + 10'd1;
                        end
                        if (frame == 3'd0) begin
                            valid_a <= take;
                            valid_b <= valid_a;
                            valid_c <= valid_b;
                            valid_d <= valid_c;
                        end else begin
                            valid_d <= 1'b0;
                        end
                        if (valid_d) begin
                            scored <= scored + 10'd1;
                        end
                        if (scored == total) begin
                            state <= fine_q ? OFFSET_X : CORNER;
                        end
                    end

                    CORNER: begin
                        corner_x     <= fine_corner(best_x);
                        corner_y     <= fine_corner(best_y);
                        corner_valid <= 1'b1;
                        state        <= IDLE;
                    end

                    OFFSET_X: begin
                        frame <= '0;
                        state <= (interior && curvature != 19'sd0) ? DIVIDE_X : OFFSET_Y;
                    end

                    DIVIDE_X: begin
                        frame <= frame + 3'd1;
                        if (frame == 3'd4) begin
                            state <= OFFSET_Y;
                        end
                    end

                    OFFSET_Y: begin
                        frame <= '0;
                        state <= (interior && curvature != 19'sd0) ? DIVIDE_Y : FINISH;
                    end

                    DIVIDE_Y: begin
                        frame <= frame + 3'd1;
                        if (frame == 3'd4) begin
                            state <= FINISH;
                        end
                    end

                    FINISH: begin
                        peak_score   <= best;
                        ray_center_x <= {1'b0, corner_x + 7'(best_x) + 7'd15, 8'd128} + 16'(offset_x);
                        ray_center_y <= {1'b0, corner_y + 7'(best_y) + 7'd15, 8'd128} + 16'(offset_y);
                        done_q       <= 1'b1;
                        failed_q     <= 1'b0;
                        state        <= IDLE;
                    end

                    default: ;
                endcase
            end
        end
    end

    assign search_abort = abort_q;
    assign done         = done_q;
    assign failed       = failed_q;

    // TEMPLATE DATAPATH
    always_ff @(posedge clk) begin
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

        if (state == NORMALIZE) begin
            length_t   <= normal[21:16];
            mantissa_t <= normal[15:0];
        end
    end

    // POSITION DATAPATH
    always_ff @(posedge clk) begin
        if ((run && frame == 3'd3) || state == SQUARE_HIGH || state == VARIANCE) begin
            variance <= difference;
        end

        if (run) begin
            if (frame == 3'd0) begin
                if (take) begin
                    ti_a <= sum_ti;
                    i_a  <= sum_i;
                    ii_a <= sum_ii;
                end
                divisor_q   <= product_q[31:0];
                remainder_c <= {2'b00, square_q};
                quotient_c  <= '0;
                shift_c     <= shift_next;
                zero_c      <= zero_next;
                negative_c  <= negative_next;
                score_d     <= score_final;
            end else begin
                {remainder_c, quotient_c} <= divided;
            end

            if (frame == 3'd2) begin
                numerator <= sum;
            end

            if (frame == 3'd3) begin
                shift_next    <= 9'sd15 + 9'($signed({1'b0, length_n, 1'b0})) - 9'($signed({1'b0, length_t}))
                               - 9'($signed({1'b0, length_i}));
                zero_next     <= zero_n || zero_i;
                negative_next <= negative_n;
                length_n      <= normal[21:16];
                mantissa_n    <= normal[15:0];
                zero_n        <= (numerator == 42'sd0);
                negative_n    <= numerator[41];
            end

            if (frame == 3'd4) begin
                square_q   <= product_q[31:0];
                length_i   <= normal[21:16];
                mantissa_i <= normal[15:0];
                zero_i     <= (variance == 43'd0);
            end
        end

        // subpixel division on the same divider
        if (state == OFFSET_X || state == OFFSET_Y) begin
            remainder_c     <= 34'(vertex_numerator);
            quotient_c      <= '0;
            divisor_q       <= {vertex_denominator, 14'd0};
            vertex_negative <= side_difference[17] ^ curvature[18];
        end
        if (state == DIVIDE_X || state == DIVIDE_Y) begin
            {remainder_c, quotient_c} <= divided;
        end
        if (state == OFFSET_X) begin
            offset_x <= '0;
        end
        if (state == OFFSET_Y) begin
            offset_y <= '0;
        end
        if (state == DIVIDE_X && frame == 3'd4) begin
            offset_x <= vertex;
        end
        if (state == DIVIDE_Y && frame == 3'd4) begin
            offset_y <= vertex;
        end
    end

    // PEAK TRACKING
    // Ties keep the earlier position. The four neighbours of the running peak are kept for the
    // subpixel step: left and up from the history, right and down as they arrive.
    logic better;

    assign better = (scored == 10'd0) || (score_d > best);

    always_ff @(posedge clk) begin
        if (search_begin) begin
            position_x <= '0;
            position_y <= '0;
        end else if (run && valid_d) begin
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
