// APB3 slave in pclk that hands each access to the core through a four-phase handshake.
module fre_apb_bridge (
    // APB SIDE
    input  logic        pclk,
    input  logic        apb_rst_n,     // synchronised presetn
    input  logic        apb_psel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        apb_penable,   // an access starts on psel alone
    input  logic [13:0] apb_paddr,     // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_sync_n,
    output logic        req,           // synchronised into clk
    output logic        req_write,
    output logic [13:2] req_addr,
    output logic [31:0] req_wdata,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error,
    input  logic        ack,
    input  logic        irq
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_ACK,
        WAIT_DROP,
        RELEASE
    } state_t;

    state_t      state;
    logic        req_raised;
    logic        ack_seen;
    logic        core_running;
    logic        core_ready;
    logic [31:0] read_data;

    // CORE STATE
    // A flop of its own keeps the reset net out of the synchroniser's data input.
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    // SYNCHRONISERS
    // The request, acknowledge and core state synchronisers have no reset. Each keeps following
    // the far side through a reset of its own side, so the first cycle after that reset already
    // sees a request still up, an acknowledge not yet dropped or a core that is running.
    fre_sync #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (req_raised),
        .q     (req)
    );

    fre_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (ack),
        .q     (ack_seen)
    );

    fre_sync #(.WIDTH(1)) u_core_state_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_running),
        .q     (core_ready)
    );

    fre_sync #(.WIDTH(1)) u_irq_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (irq),
        .q     (apb_irq)
    );

    // HELD PAYLOAD
    // No reset, so a reset on either side never changes what the core is about to sample.
    always_ff @(posedge pclk) begin
        if (state == IDLE && apb_psel && core_ready && !ack_seen) begin
            req_write <= apb_pwrite;
            req_addr  <= apb_paddr[13:2];
            req_wdata <= apb_pwdata;
        end
    end

    // RESPONSE DATA
    always_ff @(posedge pclk) begin
        if (state == WAIT_DROP && !ack_seen) begin
            read_data <= ack_rdata;
        end else if (state == IDLE || state == WAIT_ACK) begin
            read_data <= '0;
        end
    end

    assign apb_prdata = read_data;

    // HANDSHAKE
    // A core reset withdraws the request within four pclk cycles. A request that outlives a shorter
    // core reset is refused by the core with an error, because it was raised before that reset.
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            state       <= IDLE;
            req_raised  <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (apb_psel && !core_ready) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state       <= RELEASE;
                    end else if (apb_psel && !ack_seen) begin
                        req_raised <= 1'b1;
                        state      <= WAIT_ACK;
                    end
                end

                WAIT_ACK: begin
                    if (ack_seen) begin
                        req_raised <= 1'b0;
                        state      <= WAIT_DROP;
                    end else if (!core_ready) begin
                        req_raised  <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state       <= RELEASE;
                    end
                end

                // The access ends only once the acknowledge has fallen, so the next one finds the
                // handshake idle and raises its request a fixed number of pclk edges after PSEL.
                // The core keeps the read data and error until that next request.
                WAIT_DROP: begin
                    if (!ack_seen) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= ack_error;
                        state       <= RELEASE;
                    end
                end

                default: begin
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                    if (!ack_seen) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
