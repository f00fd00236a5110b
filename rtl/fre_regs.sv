// Core-side register block and template memory access for APB requests.
module fre_regs (
    input  logic             clk,
    input  logic             rst_sync_n,
    input  logic             scan_en,

    // APB REQUEST
    input  logic             req,
    input  logic             req_write,
    input  logic [13:2]      req_addr,
    input  logic [31:0]      req_wdata,
    output logic [31:0]      ack_rdata,
    output logic             ack_error,
    output logic             ack,
    output logic             idle,

    // JOB AND TEST STATUS
    input  logic             job_busy,
    input  logic             job_done,       // pulse with job_failed
    input  logic             job_failed,
    input  logic             score_fail_set,
    input  logic             mbist_busy,
    output logic             start,
    output logic             irq,

    // CONFIGURATION
    output logic [1:0]       slots_minus_one,
    output logic [3:0][1:0]  template_type,
    output logic [15:0]      edge_min,
    output logic [15:0]      score_min,
    output logic [3:0][11:0] origin_x,
    output logic [3:0][11:0] origin_y,
    output logic [3:0][19:0] nominal_x,
    output logic [3:0][19:0] nominal_y,

    // FINE TEMPLATE MEMORY
    output logic             fine_men,
    output logic             fine_wen,
    output logic             fine_ren,
    output logic [8:0]       fine_addr,
    output logic [63:0]      fine_din,
    output logic [63:0]      fine_bm,
    input  logic [63:0]      fine_dout,

    // COARSE TEMPLATE MEMORY
    output logic             coarse_men,
    output logic             coarse_wen,
    output logic             coarse_ren,
    output logic [7:0]       coarse_addr,
    output logic [15:0]      coarse_din,
    input  logic [15:0]      coarse_dout
);

    localparam logic [31:0] ID_VALUE = 32'h4652_4531;

    typedef enum logic [1:0] {
        IDLE,
        MEMORY,
        ACKED
    } state_t;

    state_t      state;
    logic [1:0]  wait_count;
    logic        armed;
    logic        irq_enable;
    logic        done;
    logic        failed;
    logic        score_failed;
    logic [31:0] fine_data;
    logic        fine_high;
    logic        fine_low;

    // DECODE
    logic       engine_busy;
    logic       take;
    logic [9:0] word;
    logic       in_registers;
    logic       in_coarse;
    logic       in_fine;
    logic       is_memory;
    logic [1:0] slot;
    logic       is_slot_word;
    logic       mapped;
    logic       locked;
    logic       write_start;
    logic       write_status;
    logic [31:0] read_value;

    assign engine_busy  = job_busy | mbist_busy;
    assign take         = (state == IDLE) && req && armed;
    assign word         = req_addr[11:2];
    assign in_registers = (req_addr[13:12] == 2'b00) && (word[9:5] == '0);
    assign in_coarse    = (req_addr[13:12] == 2'b01) && (req_addr[11:10] == 2'b00);
    assign in_fine      = (req_addr[13:12] == 2'b10);
    assign is_memory    = in_coarse | in_fine;
    assign slot         = word[3:2] - 2'd2;
    assign is_slot_word = (word[4:2] >= 3'd2) && (word[4:2] <= 3'd5) && (word[1:0] != 2'd3);

    always_comb begin
        mapped     = 1'b1;
        locked     = 1'b0;
        read_value = '0;
        if (in_registers && is_slot_word) begin
            locked = req_write;
            case (word[1:0])
                2'd0:    read_value = {4'd0, origin_y[slot], 4'd0, origin_x[slot]};
                2'd1:    read_value = {12'd0, nominal_x[slot]};
                default: read_value = {12'd0, nominal_y[slot]};
            endcase
        end else if (in_registers) begin
            case (word[4:0])
                5'd0:    read_value = ID_VALUE;
                5'd1: begin
                    read_value = {30'd0, irq_enable, 1'b0};
                    locked     = req_write && req_wdata[0];
                end
                // SCORE_FAILED reads on a read access alone
                5'd2:    read_value = {27'd0, score_failed && !req_write, mbist_busy, failed, done, job_busy};
                5'd3: begin
                    read_value = {16'd0, template_type, 6'd0, slots_minus_one};
                    locked     = req_write;
                end
                5'd4: begin
                    read_value = {16'd0, edge_min};
                    locked     = req_write;
                end
                5'd5: begin
                    read_value = {16'd0, score_min};
                    locked     = req_write;
                end
                default: mapped = 1'b0;
            endcase
        end else if (is_memory) begin
            locked = 1'b1;
        end else begin
            mapped = 1'b0;
        end
    end

    assign write_start  = take && in_registers && word[4:0] == 5'd1 && req_write && req_wdata[0] && !engine_busy;
    assign write_status = take && in_registers && word[4:0] == 5'd2 && req_write;

    // ACCESS SEQUENCE
    // A register access raises ack one clk cycle after the synchronised request, a template access
    // four cycles after it. The held payload is read only within that bound, which with the request
    // synchroniser sets the minimum length of presetn.
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            state      <= IDLE;
            wait_count <= '0;
            armed      <= 1'b0;
            ack        <= 1'b0;
        end else begin
            // A request already up when the core left reset was raised before that reset, so it is
            // refused rather than performed.
            if (!req) begin
                armed <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (req && !armed) begin
                        ack   <= 1'b1;
                        state <= ACKED;
                    end else if (take && is_memory && !engine_busy) begin
                        wait_count <= '0;
                        state      <= MEMORY;
                    end else if (take) begin
                        ack   <= 1'b1;
                        state <= ACKED;
                    end
                end

                MEMORY: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        ack   <= 1'b1;
                        state <= ACKED;
                    end
                end

                default: begin
                    if (!req) begin
                        ack   <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // RESPONSE
    always_ff @(posedge clk) begin
        if (state == IDLE && req) begin
            ack_error <= !armed || !mapped || (locked && engine_busy);
            if (!armed || !mapped || (locked && engine_busy) || is_memory) begin
                ack_rdata <= '0;
            end else begin
                ack_rdata <= read_value;
            end
        end else if (state == MEMORY && wait_count == 2'd2 && !req_write) begin
            if (in_fine) begin
                ack_rdata <= req_addr[2] ? fine_dout[63:32] : fine_dout[31:0];
            end else begin
                ack_rdata <= {{16{coarse_dout[15]}}, coarse_dout};
            end
        end
    end

    // CONFIGURATION REGISTERS
    // Every word but IRQ_ENABLE is locked while the engine runs, so its write needs an idle engine.
    // Each word of eight bits or more is clocked only at its own write.
    logic write_config;

    assign write_config = take && req_write && in_registers && !engine_busy;

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            irq_enable <= 1'b0;
        end else if (take && req_write && in_registers && word[4:0] == 5'd1 && !(locked && engine_busy)) begin
            irq_enable <= req_wdata[1];
        end
    end

    // CONTROL WORD
    logic control_clock_en;
    logic control_clk;

    assign control_clock_en = write_config && word[4:0] == 5'd3;

    fre_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_clock_en),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            slots_minus_one <= '0;
            template_type   <= '0;
        end else begin
            slots_minus_one <= req_wdata[1:0];
            template_type   <= req_wdata[15:8];
        end
    end

    // EDGE_MIN
    // This word and SCORE_MIN reset to values other than zero, so their gates also open in reset.
    // A simulator whose reset is already low at time zero sees no falling edge, and a gated flop
    // would keep its starting value.
    logic edge_min_clock_en;
    logic edge_min_clk;

    assign edge_min_clock_en = !rst_sync_n || (write_config && word[4:0] == 5'd4);

    fre_clock_gate u_edge_min_gate (
        .clk         (clk),
        .enable      (edge_min_clock_en),
        .test_enable (scan_en),
        .gated_clk   (edge_min_clk)
    );

    always_ff @(posedge edge_min_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            edge_min <= 16'h0200;
        end else begin
            edge_min <= req_wdata[15:0];
        end
    end

    // SCORE_MIN
    logic score_min_clock_en;
    logic score_min_clk;

    assign score_min_clock_en = !rst_sync_n || (write_config && word[4:0] == 5'd5);

    fre_clock_gate u_score_min_gate (
        .clk         (clk),
        .enable      (score_min_clock_en),
        .test_enable (scan_en),
        .gated_clk   (score_min_clk)
    );

    always_ff @(posedge score_min_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            score_min       <= 16'h8000;
        end else begin
            score_min       <= req_wdata[15:0];
        end
    end

    // SLOT WORDS
    // Slot s holds words 4s + 8 (origin), 4s + 9 (nominal x) and 4s + 10 (nominal y).
    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic slot_write;
        logic origin_clock_en;
        logic nominal_x_clock_en;
        logic nominal_y_clock_en;
        logic origin_clk;
        logic nominal_x_clk;
        logic nominal_y_clk;
        logic [11:0] origin_x_q;
        logic [11:0] origin_y_q;
        logic [19:0] nominal_x_q;
        logic [19:0] nominal_y_q;

        assign slot_write         = write_config && word[4:2] == 3'(s + 2);
        assign origin_clock_en    = slot_write && word[1:0] == 2'd0;
        assign nominal_x_clock_en = slot_write && word[1:0] == 2'd1;
        assign nominal_y_clock_en = slot_write && word[1:0] == 2'd2;

        fre_clock_gate u_origin_gate (
            .clk         (clk),
            .enable      (origin_clock_en),
            .test_enable (scan_en),
            .gated_clk   (origin_clk)
        );

        fre_clock_gate u_nominal_x_gate (
            .clk         (clk),
            .enable      (nominal_x_clock_en),
            .test_enable (scan_en),
            .gated_clk   (nominal_x_clk)
        );

        fre_clock_gate u_nominal_y_gate (
            .clk         (clk),
            .enable      (nominal_y_clock_en),
            .test_enable (scan_en),
            .gated_clk   (nominal_y_clk)
        );

        always_ff @(posedge origin_clk or negedge rst_sync_n) begin
            if (!rst_sync_n) begin
                origin_x_q <= '0;
                origin_y_q <= '0;
            end else begin
                origin_x_q <= req_wdata[11:0];
                origin_y_q <= req_wdata[27:16];
            end
        end

        always_ff @(posedge nominal_x_clk or negedge rst_sync_n) begin
            if (!rst_sync_n) begin
                nominal_x_q <= '0;
            end else begin
                nominal_x_q <= req_wdata[19:0];
            end
        end

        always_ff @(posedge nominal_y_clk or negedge rst_sync_n) begin
            if (!rst_sync_n) begin
                nominal_y_q <= '0;
            end else begin
                nominal_y_q <= req_wdata[19:0];
            end
        end

        assign origin_x[s]  = origin_x_q;
        assign origin_y[s]  = origin_y_q;
        assign nominal_x[s] = nominal_x_q;
        assign nominal_y[s] = nominal_y_q;
    end

    // STATUS AND INTERRUPT
    // A job's DONE wins over a write-one-to-clear in the same cycle.
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            start        <= 1'b0;
            done         <= 1'b0;
            failed       <= 1'b0;
            score_failed <= 1'b0;
            irq          <= 1'b0;
        end else begin
            start <= write_start;
            irq   <= irq_enable & done;
            if (write_start) begin
                done         <= 1'b0;
                failed       <= 1'b0;
                score_failed <= 1'b0;
            end else begin
                done         <= job_done | (done & !(write_status && req_wdata[1]));
                failed       <= (job_done & job_failed) | (failed & !(write_status && req_wdata[2]));
                score_failed <= score_fail_set | (score_failed & !(write_status && req_wdata[4]));
            end
        end
    end

    // TEMPLATE MEMORY REQUESTS
    // The ports hold zeros outside an access, because fre_top ORs them with the search requests.
    // They are clocked at a request and in the cycle after it, which clears them. A core reset
    // clears the enables at once, and the address, data and mask only at the next clk edge, so a
    // write cut by the reset is performed whole at its own address or not at all.
    logic memory_take;
    logic memory_clock_en;
    logic memory_clk;

    assign memory_take     = take && is_memory && !engine_busy;
    assign memory_clock_en = memory_take || fine_men || coarse_men || !rst_sync_n;

    fre_clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (memory_clock_en),
        .test_enable (scan_en),
        .gated_clk   (memory_clk)
    );

    always_ff @(posedge memory_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            fine_men   <= 1'b0;
            fine_wen   <= 1'b0;
            fine_ren   <= 1'b0;
            coarse_men <= 1'b0;
            coarse_wen <= 1'b0;
            coarse_ren <= 1'b0;
        end else if (memory_take) begin
            if (in_fine) begin
                fine_men <= 1'b1;
                fine_wen <= req_write;
                fine_ren <= !req_write;
            end else begin
                coarse_men <= 1'b1;
                coarse_wen <= req_write;
                coarse_ren <= !req_write;
            end
        end else begin
            fine_men   <= 1'b0;
            fine_wen   <= 1'b0;
            fine_ren   <= 1'b0;
            coarse_men <= 1'b0;
            coarse_wen <= 1'b0;
            coarse_ren <= 1'b0;
        end
    end

    // No reset: memory_take is low in reset, so the clock that the reset enables clears them.
    always_ff @(posedge memory_clk) begin
        if (memory_take) begin
            if (in_fine) begin
                fine_addr <= req_addr[11:3];
                if (req_write) begin
                    fine_data <= req_wdata;
                    fine_high <= req_addr[2];
                    fine_low  <= !req_addr[2];
                end
            end else begin
                coarse_addr <= req_addr[9:2];
                if (req_write) begin
                    coarse_din <= req_wdata[15:0];
                end
            end
        end else begin
            fine_addr   <= '0;
            fine_data   <= '0;
            fine_high   <= 1'b0;
            fine_low    <= 1'b0;
            coarse_addr <= '0;
            coarse_din  <= '0;
        end
    end

    assign fine_din = {fine_data, fine_data};
    assign fine_bm  = {{32{fine_high}}, {32{fine_low}}};
    assign idle     = (state == IDLE) && !req;

endmodule
