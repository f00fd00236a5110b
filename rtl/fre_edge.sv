// Radial edge sampler producing one edge point per ray.
module fre_edge (
    input  logic             clk,
    input  logic             rst_sync_n,
    input  logic             scan_en,

    // CONTROL
    input  logic             start,
    input  logic [15:0]      center_x,
    input  logic [15:0]      center_y,
    input  logic [15:0]      edge_min,
    output logic             points_done,
    output logic             banks_free,

    // BANK READS
    output logic [3:0]       bank_men,
    output logic [3:0]       bank_ren,
    output logic [3:0][8:0]  bank_addr,
    input  logic [3:0][63:0] bank_dout,

    // POINT STREAM
    output logic             point_valid,
    input  logic             point_ready,
    output logic [9:0]       point_u,
    output logic [9:0]       point_v
);

    localparam int SAMPLES = 32;
    localparam int LAST_RAY = 63;
    localparam logic signed [17:0] INSIDE_LIMIT = 18'sd32512;   // xi and yi up to 126

    // Quarter wave of 128*cos(2*pi*k/64), k = 0..16
    localparam logic [7:0] RAY_COS [17] = '{
        8'd128, 8'd127, 8'd126, 8'd122, 8'd118, 8'd113, 8'd106, 8'd99, 8'd91,
        8'd81,  8'd71,  8'd60,  8'd49,  8'd37,  8'd25,  8'd13,  8'd0
    };

    function automatic logic signed [8:0] cos_entry(input logic [4:0] index);
        return $signed({1'b0, RAY_COS[index]});
    endfunction

    function automatic logic signed [17:0] ray_step(input logic [5:0] ray, input logic vertical);
        logic signed [8:0] cos_part;
        logic signed [8:0] sin_part;
        logic signed [8:0] step_x;
        logic signed [8:0] step_y;
        cos_part = cos_entry({1'b0, ray[3:0]});
        sin_part = cos_entry(5'd16 - {1'b0, ray[3:0]});
        case (ray[5:4])
            2'd0: begin
                step_x = cos_part;
                step_y = sin_part;
            end
            2'd1: begin
                step_x = -sin_part;
                step_y = cos_part;
            end
            2'd2: begin
                step_x = -cos_part;
                step_y = -sin_part;
            end
            default: begin
                step_x = sin_part;
                step_y = -cos_part;
            end
        endcase
        return 18'(vertical ? step_y : step_x);
    endfunction

    function automatic logic within_region(input logic signed [17:0] position);
        return (position >= 0) && (position < INSIDE_LIMIT);
    endfunction

    // RUN CONTROL
    logic               running;
    logic               run_end;
    logic               issue_active;
    logic [5:0]         issue_ray;
    logic [1:0]         credits;
    logic               start_run;

    logic signed [17:0] center_x_reg;
    logic signed [17:0] center_y_reg;
    logic               center_inside;
    logic [15:0]        edge_min_reg;

    assign start_run = start & ~running;

    // CLOCK GATES
    // A run ends only once the read pipeline has drained behind its last ray, so every register
    // on ray_clk holds until the next start. The run status and the point handshake stay on clk.
    logic ray_clock_en;
    logic ray_clk;
    logic center_clock_en;
    logic center_clk;

    assign ray_clock_en    = running | start;
    assign center_clock_en = start_run;

    fre_clock_gate u_ray_gate (
        .clk         (clk),
        .enable      (ray_clock_en),
        .test_enable (scan_en),
        .gated_clk   (ray_clk)
    );

    fre_clock_gate u_center_gate (
        .clk         (clk),
        .enable      (center_clock_en),
        .test_enable (scan_en),
        .gated_clk   (center_clk)
    );

    // ISSUE
    logic               in_ray;
    logic               second_half;
    logic signed [17:0] position_x;
    logic signed [17:0] position_y;
    logic [4:0]         sample_index;
    logic [4:0]         sample_number;

    logic               ray_start;
    logic               read_now;
    logic               empty_ray;
    logic               advance;
    logic               ray_end;
    logic               straddle;
    logic signed [17:0] sample_x;
    logic signed [17:0] sample_y;
    logic signed [17:0] step_x;
    logic signed [17:0] step_y;
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;
    logic [3:0]         read_word;
    logic [1:0]         top_bank;
    logic [8:0]         top_addr;
    logic [8:0]         bottom_addr;

    assign step_x = ray_step(issue_ray, 1'b0);
    assign step_y = ray_step(issue_ray, 1'b1);

    assign ray_start = issue_active & ~in_ray & (credits != 2'd0);
    assign empty_ray = ray_start & ~center_inside;
    assign read_now  = in_ray | (ray_start & center_inside);

    assign sample_number = in_ray ? sample_index : 5'd0;
    assign sample_x      = in_ray ? position_x : center_x_reg;
    assign sample_y      = in_ray ? position_y : center_y_reg;
    assign next_x        = sample_x + step_x;
    assign next_y        = sample_y + step_y;

    // Column 7 needs the next word of both rows, fetched one cycle later
    assign straddle = (sample_x[10:8] == 3'd7);
    assign advance  = read_now & (second_half | ~straddle);
    assign ray_end  = empty_ray
                    | (advance & ((sample_number == 5'(SAMPLES - 1)) | ~within_region(next_x) | ~within_region(next_y)));

    assign read_word   = sample_x[14:11] + {3'd0, second_half};
    assign top_bank    = sample_y[9:8];
    assign top_addr    = {sample_y[14:10], read_word};
    assign bottom_addr = {sample_y[14:10] + {4'd0, top_bank == 2'd3}, read_word};

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            running <= 1'b0;
        end else if (start_run) begin
            running <= 1'b1;
        end else if (run_end) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge center_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            center_x_reg  <= '0;
            center_y_reg  <= '0;
            center_inside <= 1'b0;
            edge_min_reg  <= '0;
        end else begin
            center_x_reg  <= {2'b00, center_x};
            center_y_reg  <= {2'b00, center_y};
            center_inside <= within_region({2'b00, center_x}) & within_region({2'b00, center_y});
            edge_min_reg  <= edge_min;
        end
    end

    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            issue_active <= 1'b0;
            issue_ray    <= '0;
            in_ray       <= 1'b0;
            second_half  <= 1'b0;
            sample_index <= '0;
        end else if (start_run) begin
            issue_active <= 1'b1;
            issue_ray    <= '0;
            in_ray       <= 1'b0;
            second_half  <= 1'b0;
        end else begin
            if (read_now && !advance) begin
                in_ray      <= 1'b1;
                second_half <= 1'b1;
            end else if (ray_end) begin
                in_ray      <= 1'b0;
                second_half <= 1'b0;
                issue_ray   <= issue_ray + 6'd1;
                if (issue_ray == 6'(LAST_RAY)) begin
                    issue_active <= 1'b0;
                end
            end else if (advance) begin
                in_ray      <= 1'b1;
                second_half <= 1'b0;
            end

            if (advance) begin
                sample_index <= sample_number + 5'd1;
            end else if (read_now) begin
                sample_index <= sample_number;
            end
        end
    end

    always_ff @(posedge ray_clk) begin
        if (advance) begin
            position_x <= next_x;
            position_y <= next_y;
        end else if (read_now) begin
            position_x <= sample_x;
            position_y <= sample_y;
        end
    end

    // Two rows of a tap always lie in neighbouring banks
    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            bank_men  <= '0;
            bank_ren  <= '0;
            bank_addr <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (read_now && top_bank == 2'(bank)) begin
                    bank_men[bank]  <= 1'b1;
                    bank_ren[bank]  <= 1'b1;
                    bank_addr[bank] <= top_addr;
                end else if (read_now && top_bank + 2'd1 == 2'(bank)) begin
                    bank_men[bank]  <= 1'b1;
                    bank_ren[bank]  <= 1'b1;
                    bank_addr[bank] <= bottom_addr;
                end else begin
                    bank_men[bank]  <= 1'b0;
                    bank_ren[bank]  <= 1'b0;
                    bank_addr[bank] <= '0;
                end
            end
        end
    end

    // READ PIPELINE
    typedef struct packed {
        logic       valid;
        logic       sample;        // carries read data for a tap
        logic       hold_left;     // first word of a straddling tap
        logic       use_hold;      // second word of a straddling tap
        logic       last;          // last token of its ray
        logic       final_ray;     // last token of the run
        logic [2:0] column;
        logic [1:0] bank;
        logic [7:0] fraction_x;
        logic [7:0] fraction_y;
    } token_t;

    token_t issue_token;
    token_t token_address;
    token_t token_wait;
    token_t token_data;

    always_comb begin
        issue_token            = '0;
        issue_token.valid      = read_now | empty_ray;
        issue_token.sample     = advance;
        issue_token.hold_left  = read_now & ~advance;
        issue_token.use_hold   = second_half;
        issue_token.last       = ray_end;
        issue_token.final_ray  = ray_end & (issue_ray == 6'(LAST_RAY));
        issue_token.column     = sample_x[10:8];
        issue_token.bank       = top_bank;
        issue_token.fraction_x = sample_x[7:0];
        issue_token.fraction_y = sample_y[7:0];
    end

    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            token_address <= '0;
            token_wait    <= '0;
            token_data    <= '0;
        end else begin
            token_address <= issue_token;
            token_wait    <= token_address;
            token_data    <= token_wait;
        end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            banks_free <= 1'b0;
        end else begin
            banks_free <= token_data.valid & token_data.final_ray;
        end
    end

    // PIXEL SELECT
    logic [63:0] top_word;
    logic [63:0] bottom_word;
    logic [7:0]  top_left;
    logic [7:0]  top_right;
    logic [7:0]  bottom_left;
    logic [7:0]  bottom_right;
    logic [7:0]  held_top;
    logic [7:0]  held_bottom;
    logic [2:0]  right_column;

    assign top_word     = bank_dout[token_data.bank];
    assign bottom_word  = bank_dout[token_data.bank + 2'd1];
    assign right_column = token_data.column + 3'd1;

    always_comb begin
        top_left     = top_word[token_data.column * 8 +: 8];
        bottom_left  = bottom_word[token_data.column * 8 +: 8];
        top_right    = top_word[right_column * 8 +: 8];
        bottom_right = bottom_word[right_column * 8 +: 8];
        if (token_data.use_hold) begin
            top_left    = held_top;
            bottom_left = held_bottom;
        end
    end

    always_ff @(posedge ray_clk) begin
        if (token_data.hold_left) begin
            held_top    <= top_left;
            held_bottom <= bottom_left;
        end
    end

    // HORIZONTAL INTERPOLATION
    logic        tap_valid;
    logic        tap_sample;
    logic        tap_last;
    logic [7:0]  tap_top_left;
    logic [7:0]  tap_top_right;
    logic [7:0]  tap_bottom_left;
    logic [7:0]  tap_bottom_right;
    logic [7:0]  tap_fraction_x;
    logic [7:0]  tap_fraction_y;

    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            tap_valid  <= 1'b0;
            tap_sample <= 1'b0;
            tap_last   <= 1'b0;
        end else begin
            tap_valid  <= token_data.valid & (token_data.sample | token_data.last);
            tap_sample <= token_data.valid & token_data.sample;
            tap_last   <= token_data.valid & token_data.last;
        end
    end

    always_ff @(posedge ray_clk) begin
        if (token_data.valid && token_data.sample) begin
            tap_top_left     <= top_left;
            tap_top_right    <= top_right;
            tap_bottom_left  <= bottom_left;
            tap_bottom_right <= bottom_right;
            tap_fraction_x   <= token_data.fraction_x;
            tap_fraction_y   <= token_data.fraction_y;
        end
    end

    // a*(256-f) + b*f is formed as 256*a + f*(b-a), which is exact
    logic signed [8:0]  top_delta;
    logic signed [8:0]  bottom_delta;
    logic [15:0]        top_row;
    logic [15:0]        bottom_row;

    assign top_delta    = $signed({1'b0, tap_top_right}) - $signed({1'b0, tap_top_left});
    assign bottom_delta = $signed({1'b0, tap_bottom_right}) - $signed({1'b0, tap_bottom_left});
    assign top_row      = 16'($signed({2'b00, tap_top_left, 8'd0})
                              + top_delta * $signed({1'b0, tap_fraction_x}));
    assign bottom_row   = 16'($signed({2'b00, tap_bottom_left, 8'd0})
                              + bottom_delta * $signed({1'b0, tap_fraction_x}));

    // VERTICAL INTERPOLATION
    logic        row_valid;
    logic        row_sample;
    logic        row_last;
    logic [15:0] row_top;
    logic [15:0] row_bottom;
    logic [7:0]  row_fraction_y;

    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            row_valid  <= 1'b0;
            row_sample <= 1'b0;
            row_last   <= 1'b0;
        end else begin
            row_valid  <= tap_valid;
            row_sample <= tap_sample;
            row_last   <= tap_last;
        end
    end

    always_ff @(posedge ray_clk) begin
        if (tap_sample) begin
            row_top        <= top_row;
            row_bottom     <= bottom_row;
            row_fraction_y <= tap_fraction_y;
        end
    end

    logic signed [16:0] column_delta;
    logic signed [25:0] column_product;
    logic [15:0]        sample_value;

    assign column_delta   = $signed({1'b0, row_bottom}) - $signed({1'b0, row_top});
    assign column_product = column_delta * $signed({1'b0, row_fraction_y});
    assign sample_value   = row_top + 16'(column_product >>> 8);

    // GRADIENT PEAK
    logic        value_valid;
    logic        value_sample;
    logic        value_last;
    logic [15:0] value;

    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            value_valid  <= 1'b0;
            value_sample <= 1'b0;
            value_last   <= 1'b0;
        end else begin
            value_valid  <= row_valid;
            value_sample <= row_sample;
            value_last   <= row_last;
        end
    end

    always_ff @(posedge ray_clk) begin
        if (row_sample) begin
            value <= sample_value;
        end
    end

    logic [5:0]  sample_count;
    logic [15:0] previous_value;
    logic [15:0] best_gradient;
    logic [4:0]  best_index;
    logic [15:0] gradient;
    logic        take_gradient;
    logic [5:0]  count_next;
    logic [15:0] best_gradient_next;
    logic [4:0]  best_index_next;

    assign gradient      = (value >= previous_value) ? value - previous_value : previous_value - value;
    assign take_gradient = value_sample & (sample_count != 6'd0)
                         & ((sample_count == 6'd1) | (gradient > best_gradient));

    assign count_next         = sample_count + {5'd0, value_sample};
    assign best_gradient_next = take_gradient ? gradient : best_gradient;
    assign best_index_next    = take_gradient ? sample_count[4:0] : best_index;

    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            sample_count <= '0;
        end else if (start_run || (value_valid && value_last)) begin
            sample_count <= '0;
        end else begin
            sample_count <= count_next;
        end
    end

    always_ff @(posedge ray_clk) begin
        if (value_sample) begin
            previous_value <= value;
        end
        best_gradient <= best_gradient_next;
        best_index    <= best_index_next;
    end

    // RAY RESULT
    logic        finish_valid;
    logic        finish_enough;     // at least two samples
    logic [15:0] finish_gradient;
    logic [4:0]  finish_index;
    logic [5:0]  finish_ray;
    logic [6:0]  rays_finished;

    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            finish_valid  <= 1'b0;
            finish_enough <= 1'b0;
        end else begin
            finish_valid  <= value_valid & value_last;
            finish_enough <= value_valid & value_last & (count_next >= 6'd2);
        end
    end

    always_ff @(posedge ray_clk) begin
        if (value_valid && value_last) begin
            finish_gradient <= best_gradient_next;
            finish_index    <= best_index_next;
        end
    end

    logic               point_found;
    logic signed [17:0] finish_step_x;
    logic signed [17:0] finish_step_y;
    logic signed [17:0] offset_x;
    logic signed [17:0] offset_y;
    logic [9:0]         rounded_x;
    logic [9:0]         rounded_y;

    assign point_found   = finish_valid & finish_enough & (finish_gradient >= edge_min_reg);
    assign finish_step_x = ray_step(finish_ray, 1'b0);
    assign finish_step_y = ray_step(finish_ray, 1'b1);
    assign offset_x      = $signed({13'd0, finish_index}) * finish_step_x - (finish_step_x >>> 1);
    assign offset_y      = $signed({13'd0, finish_index}) * finish_step_y - (finish_step_y >>> 1);
    assign rounded_x     = 10'((offset_x + 18'sd8) >>> 4);
    assign rounded_y     = 10'((offset_y + 18'sd8) >>> 4);

    // POINT BUFFER
    logic [19:0] point_entry [2];
    logic        point_write_slot;
    logic        point_read_slot;
    logic [1:0]  point_count;
    logic        point_pop;

    assign run_end     = running & (rays_finished == 7'd64) & (point_count == 2'd0);
    assign point_pop   = point_valid & point_ready;
    assign point_valid = (point_count != 2'd0);
    assign point_u     = point_entry[point_read_slot][19:10];
    assign point_v     = point_entry[point_read_slot][9:0];

    always_ff @(posedge ray_clk) begin
        if (point_found) begin
            point_entry[point_write_slot] <= {rounded_x, rounded_y};
        end
    end

    // A ray takes a credit when it starts and returns it once its point has left, so the buffer never overflows
    always_ff @(posedge ray_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            point_write_slot <= 1'b0;
            point_read_slot  <= 1'b0;
            credits          <= '0;
            finish_ray       <= '0;
            rays_finished    <= '0;
        end else if (start_run) begin
            point_write_slot <= 1'b0;
            point_read_slot  <= 1'b0;
            credits          <= 2'd2;
            finish_ray       <= '0;
            rays_finished    <= '0;
        end else begin
            if (point_found) begin
                point_write_slot <= ~point_write_slot;
            end
            if (point_pop) begin
                point_read_slot <= ~point_read_slot;
            end
            credits <= credits - {1'b0, ray_start}
                     + {1'b0, finish_valid & ~point_found} + {1'b0, point_pop};

            if (finish_valid) begin
                finish_ray    <= finish_ray + 6'd1;
                rays_finished <= rays_finished + 7'd1;
            end
        end
    end

    // POINT HANDSHAKE
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            point_count <= '0;
            points_done <= 1'b0;
        end else if (start_run) begin
            point_count <= '0;
            points_done <= 1'b0;
        end else begin
            point_count <= point_count + {1'b0, point_found} - {1'b0, point_pop};
            if (run_end) begin
                points_done <= 1'b1;
            end
        end
    end

endmodule
