// March C- memory test of the seven macros through their BIST ports.
module fre_mbist (
    input  logic        clk,
    input  logic        rst_sync_n,
    input  logic        scan_en,
    input  logic        mbist_start,     // asynchronous pin
    input  logic        engine_idle,
    output logic        mbist_busy,
    output logic        mbist_done,
    output logic [6:0]  mbist_fail,      // bank0..3, quarter, fine, coarse

    // BIST PORTS, SHARED BY ALL MACROS
    output logic        bist_en,
    output logic        bist_men_512,    // 512-word macros
    output logic        bist_men_256,    // 256-word macros
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [8:0]  bist_addr,
    output logic        bist_data,       // replicated over the word
    input  logic [63:0] bank0_dout,
    input  logic [63:0] bank1_dout,
    input  logic [63:0] bank2_dout,
    input  logic [63:0] bank3_dout,
    input  logic [31:0] quarter_dout,
    input  logic [63:0] fine_dout,
    input  logic [15:0] coarse_dout
);

    typedef enum logic [2:0] {
        IDLE,
        ENABLE,
        SETTLE,
        RUN,
        DRAIN,
        DISABLE,
        RELEASE
    } state_t;

    state_t     state;
    logic       start_sync;
    logic       start_previous;
    logic       pending;
    logic [2:0] element;
    logic       second;
    logic [8:0] address;
    logic [1:0] read_512;
    logic [1:0] read_256;
    logic [1:0] expect_one;

    // START REQUEST
    fre_sync #(.WIDTH(1)) u_start_sync (
        .clk   (clk),
        .rst_n (rst_sync_n),
        .d     (mbist_start),
        .q     (start_sync)
    );

    // MARCH C- ELEMENTS
    // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
    logic       two_ops;
    logic       op_write;
    logic       op_value;
    logic       down;
    logic       last_address;
    logic       last_op;
    logic [2:0] next_element;

    assign two_ops      = (element != 3'd0) && (element != 3'd5);
    assign op_write     = (element == 3'd0) || (two_ops && second);
    assign op_value     = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
    assign down         = (element == 3'd3) || (element == 3'd4);
    assign last_address = down ? (address == 9'd0) : (address == 9'd511);
    assign last_op      = (element == 3'd5) && last_address;
    assign next_element = element + 3'd1;

    // REQUEST AND STATUS
    // A rising edge during a run is ignored. These stay on clk, because the start arrives at any
    // time and the status bits are read through APB and the pins.
    logic start_edge;
    logic launch;

    assign start_edge = start_sync && !start_previous && !mbist_busy;
    assign launch     = (state == IDLE) && pending && engine_idle;

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            start_previous <= 1'b0;
            pending        <= 1'b0;
            mbist_busy     <= 1'b0;
            mbist_done     <= 1'b0;
        end else begin
            start_previous <= start_sync;

            if (start_edge) begin
                pending    <= 1'b1;
                mbist_done <= 1'b0;
            end

            if (launch) begin
                pending    <= 1'b0;
                mbist_busy <= 1'b1;
            end else if (state == RELEASE) begin
                mbist_busy <= 1'b0;
                mbist_done <= 1'b1;
            end
        end
    end

    // ENGINE CLOCK
    // The engine moves only while a run is pending or busy, and its read pipeline has emptied by
    // the time busy falls.
    logic engine_clock_en;
    logic engine_clk;

    assign engine_clock_en = mbist_busy || pending;

    fre_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_clock_en),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // SEQUENCE
    // A_BIST_EN only changes in ENABLE and DISABLE, and the cycles on both sides of those have every
    // memory enable low. The start waits for an idle engine, so no functional request is in flight.
    always_ff @(posedge engine_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            state        <= IDLE;
            element      <= '0;
            second       <= 1'b0;
            address      <= '0;
            bist_en      <= 1'b0;
            bist_men_512 <= 1'b0;
            bist_men_256 <= 1'b0;
            bist_wen     <= 1'b0;
            bist_ren     <= 1'b0;
            bist_addr    <= '0;
            bist_data    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        element <= '0;
                        second  <= 1'b0;
                        address <= '0;
                        state   <= ENABLE;
                    end
                end

                ENABLE: begin
                    bist_en <= 1'b1;
                    state   <= SETTLE;
                end

                SETTLE: begin
                    state <= RUN;
                end

                RUN: begin
                    bist_men_512 <= 1'b1;
                    bist_men_256 <= !address[8];
                    bist_wen     <= op_write;
                    bist_ren     <= !op_write;
                    bist_addr    <= address;
                    bist_data    <= op_value;

                    if (two_ops && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (last_op) begin
                            state <= DRAIN;
                        end else if (last_address) begin
                            element <= next_element;
                            address <= (next_element == 3'd3 || next_element == 3'd4) ? 9'd511 : 9'd0;
                        end else begin
                            address <= down ? address - 9'd1 : address + 9'd1;
                        end
                    end
                end

                DRAIN: begin
                    bist_men_512 <= 1'b0;
                    bist_men_256 <= 1'b0;
                    bist_wen     <= 1'b0;
                    bist_ren     <= 1'b0;
                    bist_addr    <= '0;
                    bist_data    <= 1'b0;
                    state        <= DISABLE;
                end

                // The last read is still in the read pipeline here
                DISABLE: begin
                    bist_en <= 1'b0;
                    state   <= RELEASE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // READ CHECK PIPELINE
    // Read data appears on the wrapper outputs two cycles after the request is presented.
    logic bank0_error;
    logic bank1_error;
    logic bank2_error;
    logic bank3_error;
    logic quarter_error;
    logic fine_error;
    logic coarse_error;

    assign bank0_error   = expect_one[1] ? !(&bank0_dout) : |bank0_dout;
    assign bank1_error   = expect_one[1] ? !(&bank1_dout) : |bank1_dout;
    assign bank2_error   = expect_one[1] ? !(&bank2_dout) : |bank2_dout;
    assign bank3_error   = expect_one[1] ? !(&bank3_dout) : |bank3_dout;
    assign quarter_error = expect_one[1] ? !(&quarter_dout) : |quarter_dout;
    assign fine_error    = expect_one[1] ? !(&fine_dout) : |fine_dout;
    assign coarse_error  = expect_one[1] ? !(&coarse_dout) : |coarse_dout;

    always_ff @(posedge engine_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            read_512   <= '0;
            read_256   <= '0;
            expect_one <= '0;
        end else begin
            read_512   <= {read_512[0], bist_men_512 & bist_ren};
            read_256   <= {read_256[0], bist_men_256 & bist_ren};
            expect_one <= {expect_one[0], bist_data};
        end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            mbist_fail <= '0;
        end else begin
            if (start_edge) begin
                mbist_fail <= '0;
            end else begin
                mbist_fail <= mbist_fail | {
                    read_256[1] & coarse_error,
                    read_512[1] & fine_error,
                    read_256[1] & quarter_error,
                    read_512[1] & bank3_error,
                    read_512[1] & bank2_error,
                    read_512[1] & bank1_error,
                    read_512[1] & bank0_error
                };
            end
        end
    end

endmodule
