// Issue control of the fit cluster, running the microprogram ROM.
module fre_sequencer (
    input  logic            clk,
    input  logic            control_clk,   // gated outside a run
    input  logic            rst_n,
    input  logic            start_circle,
    input  logic            start_transform,
    output logic            running,
    output logic            done,
    output logic            ok,
    // register file
    output logic [3:0][4:0] read_address,
    input  logic [1:0]      write_enable,
    input  logic [1:0][4:0] write_address,
    // execute stage
    output logic            execute_valid,
    output logic [4:0]      execute_op,
    output logic [4:0]      execute_rd,
    output logic [15:0]     execute_imm,
    input  logic            less,
    input  logic            equal,
    input  logic            divider_busy,
    // points
    input  logic            point_available,
    input  logic            points_done,
    output logic            point_take
);

    localparam logic [4:0] OP_LI   = 5'd1;
    localparam logic [4:0] OP_ADD  = 5'd2;
    localparam logic [4:0] OP_SUB  = 5'd3;
    localparam logic [4:0] OP_ADDI = 5'd4;
    localparam logic [4:0] OP_SLLI = 5'd5;
    localparam logic [4:0] OP_SRAI = 5'd6;
    localparam logic [4:0] OP_SRAR = 5'd7;
    localparam logic [4:0] OP_ABS  = 5'd8;
    localparam logic [4:0] OP_OR   = 5'd9;
    localparam logic [4:0] OP_MAX  = 5'd10;
    localparam logic [4:0] OP_BLEN = 5'd11;
    localparam logic [4:0] OP_RND  = 5'd12;
    localparam logic [4:0] OP_MUL  = 5'd13;
    localparam logic [4:0] OP_MAC  = 5'd14;
    localparam logic [4:0] OP_MSU  = 5'd15;
    localparam logic [4:0] OP_LDA  = 5'd16;
    localparam logic [4:0] OP_RDA  = 5'd17;
    localparam logic [4:0] OP_RDAR = 5'd18;
    localparam logic [4:0] OP_DIVA = 5'd19;
    localparam logic [4:0] OP_SQRT = 5'd20;
    localparam logic [4:0] OP_EXT  = 5'd21;
    localparam logic [4:0] OP_PT   = 5'd22;
    localparam logic [4:0] OP_BLT  = 5'd23;
    localparam logic [4:0] OP_BGE  = 5'd24;
    localparam logic [4:0] OP_BEQ  = 5'd25;
    localparam logic [4:0] OP_BNE  = 5'd26;
    localparam logic [4:0] OP_JMP  = 5'd27;
    localparam logic [4:0] OP_OUT  = 5'd28;
    localparam logic [4:0] OP_FAIL = 5'd29;
    localparam logic [4:0] OP_DONE = 5'd30;

    // Hazards are resolved by a scoreboard rather than by a schedule in the ROM. Every op that
    // writes a register marks it pending at issue, and the write port clears it. An op issues
    // when its sources and its destination are free or are being written in this cycle, which the
    // register file bypasses. The MAC pipeline keeps the accumulator ops in order, so the
    // accumulator needs no entry.

    // Read ports per op: 0 and 1 feed the MAC, 2 and 3 the ALU, divider, branches and OUT.
    function automatic logic [3:0] port_use(input logic [4:0] op);
        logic [3:0] ports;
        ports = 4'b0000;
        case (op)
            OP_MUL, OP_MAC, OP_MSU: ports = 4'b0011;
            OP_LDA:                 ports = 4'b0001;
            OP_RDAR:                ports = 4'b0010;
            OP_ADD, OP_SUB, OP_SRAR, OP_OR, OP_MAX, OP_DIVA,
            OP_BLT, OP_BGE, OP_BEQ, OP_BNE:
                                    ports = 4'b1100;
            OP_ADDI, OP_SLLI, OP_SRAI, OP_ABS, OP_BLEN, OP_RND, OP_SQRT, OP_OUT:
                                    ports = 4'b0100;
            default: begin
            end
        endcase
        return ports;
    endfunction

    // ROM
    logic [8:0]  fetch_address;
    logic [35:0] rom_word;
    logic [8:0]  circle_entry;
    logic [8:0]  transform_entry;

    fre_sequencer_rom u_rom (
        .address         (fetch_address),
        .word            (rom_word),
        .circle_entry    (circle_entry),
        .transform_entry (transform_entry)
    );

    logic [4:0] fetch_op;
    logic [4:0] fetch_rd;
    logic [4:0] fetch_ra;
    logic [4:0] fetch_rb;
    logic [3:0] fetch_use;

    assign fetch_op  = rom_word[35:31];
    assign fetch_rd  = rom_word[30:26];
    assign fetch_ra  = rom_word[25:21];
    assign fetch_rb  = rom_word[20:16];
    assign fetch_use = port_use(fetch_op);

    // INSTRUCTION REGISTER
    logic        instruction_valid;
    logic [4:0]  op_q;
    logic [4:0]  rd_q;
    logic [15:0] imm_q;
    logic [8:0]  pc_q;            // address after the op held
    logic        branch_pending;  // conditional branch resolving in the execute stage
    logic [4:0]  branch_op;
    logic [8:0]  branch_target;
    logic [31:0] pending;

    // DECODE
    logic [3:0] use_ports;
    logic       conditional;
    logic       jump;
    logic       finish;
    logic       takes_point;
    logic       writes;
    logic       executes;

    assign use_ports   = port_use(op_q);
    assign conditional = op_q inside {OP_BLT, OP_BGE, OP_BEQ, OP_BNE};
    assign finish      = op_q == OP_DONE || op_q == OP_FAIL;
    assign takes_point = op_q == OP_PT && point_available;
    assign jump        = op_q == OP_JMP || (op_q == OP_PT && !point_available);
    assign writes      = op_q inside {OP_LI, OP_ADD, OP_SUB, OP_ADDI, OP_SLLI, OP_SRAI, OP_SRAR, OP_ABS, OP_OR,
                                      OP_MAX, OP_BLEN, OP_RND, OP_RDA, OP_RDAR, OP_DIVA, OP_SQRT, OP_EXT}
                         || takes_point;
    assign executes    = writes || op_q inside {OP_MUL, OP_MAC, OP_MSU, OP_LDA, OP_OUT};

    // ISSUE CHECK
    logic [31:0] written;
    logic [31:0] free;
    logic        sources_free;
    logic        unit_free;
    logic        issue;

    always_comb begin
        for (int e = 0; e < 32; e++) begin
            written[e] = (write_enable[0] && write_address[0] == 5'(e))
                         || (write_enable[1] && write_address[1] == 5'(e));
        end
    end

    assign free = ~pending | written;

    always_comb begin
        sources_free = 1'b1;
        for (int p = 0; p < 4; p++) begin
            if (use_ports[p] && !free[read_address[p]]) begin
                sources_free = 1'b0;
            end
        end
    end

    // DONE and FAIL wait for every write, so the next run starts from a quiet cluster.
    always_comb begin
        unit_free = 1'b1;
        if ((op_q == OP_DIVA || op_q == OP_SQRT) && divider_busy) begin
            unit_free = 1'b0;
        end
        if (op_q == OP_PT && !point_available && !points_done) begin
            unit_free = 1'b0;
        end
        if (finish && (pending != '0 || divider_busy)) begin
            unit_free = 1'b0;
        end
    end

    assign issue = running && instruction_valid && !branch_pending && sources_free
                   && (!writes || free[rd_q]) && unit_free;

    assign point_take = issue && takes_point;

    // FETCH
    logic taken;
    logic start;
    logic load;

    always_comb begin
        case (branch_op)
            OP_BLT:  taken = less;
            OP_BGE:  taken = !less;
            OP_BEQ:  taken = equal;
            default: taken = !equal;
        endcase
    end

    assign start = !running && (start_circle || start_transform);

    always_comb begin
        load          = 1'b1;
        fetch_address = pc_q;
        if (start) begin
            fetch_address = start_circle ? circle_entry : transform_entry;
        end else if (branch_pending) begin
            fetch_address = taken ? branch_target : pc_q;
        end else if (issue && jump) begin
            fetch_address = imm_q[8:0];
        end else if (!issue || conditional || finish) begin
            load = 1'b0;
        end
    end

    // RUN STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
            ok      <= 1'b0;
        end else begin
            done <= 1'b0;

            if (start) begin
                running <= 1'b1;
            end

            if (issue && finish) begin
                running <= 1'b0;
                done    <= 1'b1;
                ok      <= op_q == OP_DONE;
            end
        end
    end

    // ISSUE STATE
    // Outside a run nothing issues and no write is outstanding, so these hold on control_clk.
    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            instruction_valid <= 1'b0;
            branch_pending    <= 1'b0;
            pending           <= '0;
            execute_valid     <= 1'b0;
        end else begin
            execute_valid <= issue && executes;

            if (load) begin
                instruction_valid <= 1'b1;
            end else if (issue) begin
                instruction_valid <= 1'b0;
            end

            branch_pending <= issue && conditional;

            for (int e = 0; e < 32; e++) begin
                if (issue && writes && rd_q == 5'(e)) begin
                    pending[e] <= 1'b1;
                end else if (written[e]) begin
                    pending[e] <= 1'b0;
                end
            end
        end
    end

    // Op fields need no reset, because instruction_valid and execute_valid qualify them
    always_ff @(posedge control_clk) begin
        if (load) begin
            op_q  <= fetch_op;
            rd_q  <= fetch_rd;
            imm_q <= rom_word[15:0];
            pc_q  <= fetch_address + 9'd1;
        end
        if (issue && conditional) begin
            branch_op     <= op_q;
            branch_target <= imm_q[8:0];
        end
        if (issue) begin
            execute_op  <= op_q;
            execute_rd  <= rd_q;
            execute_imm <= imm_q;
        end
    end

    // READ ADDRESSES
    // These feed the register file's one-cycle read, so they stay on clk. A read address only
    // moves for an op that uses its port.
    always_ff @(posedge clk) begin
        if (load) begin
            if (fetch_use[0]) begin
                read_address[0] <= fetch_ra;
            end
            if (fetch_use[1]) begin
                read_address[1] <= fetch_rb;
            end
            if (fetch_use[2]) begin
                read_address[2] <= fetch_ra;
            end
            if (fetch_use[3]) begin
                read_address[3] <= fetch_rb;
            end
        end
    end

endmodule
