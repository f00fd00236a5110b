// One correlator lane, accumulating the sums of one candidate position.
module fre_lane (
    input  logic               clk,
    input  logic               rst_sync_n,
    input  logic               enable,
    input  logic               test_enable,

    // BROADCAST AND WINDOW
    input  logic signed [15:0] coefficient,
    input  logic [7:0]         pixel,
    input  logic               mac_valid,
    input  logic               mac_first,
    input  logic               mac_last,

    // HOLDING CHAIN
    input  logic               shift,
    input  logic signed [29:0] next_sum_ti,
    input  logic [17:0]        next_sum_i,
    input  logic [25:0]        next_sum_ii,
    output logic signed [29:0] sum_ti,
    output logic [17:0]        sum_i,
    output logic [25:0]        sum_ii
);

    logic gated_clk;

    fre_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // PRODUCT STAGE
    logic signed [15:0] coefficient_q;   // local copy of the broadcast
    logic signed [23:0] product_q;
    logic [7:0]         pixel_q;
    logic               valid_q;
    logic               first_q;
    logic               last_q;

    always_ff @(posedge gated_clk) begin
        coefficient_q <= coefficient;
        product_q     <= $signed({1'b0, pixel}) * coefficient_q;
        pixel_q       <= pixel;
    end

    always_ff @(posedge gated_clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            valid_q <= 1'b0;
            first_q <= 1'b0;
            last_q  <= 1'b0;
        end else begin
            valid_q <= mac_valid;
            first_q <= mac_first;
            last_q  <= mac_last;
        end
    end

    // ACCUMULATORS
    logic signed [29:0] acc_ti;
    logic [17:0]        acc_i;
    logic [25:0]        acc_ii;
    logic signed [29:0] total_ti;
    logic [17:0]        total_i;
    logic [25:0]        total_ii;
    logic [15:0]        pixel_square;

    assign pixel_square = pixel_q * pixel_q;

    always_comb begin
        if (first_q) begin
            total_ti = 30'(product_q);
            total_i  = 18'(pixel_q);
            total_ii = 26'(pixel_square);
        end else begin
            total_ti = acc_ti + 30'(product_q);
            total_i  = acc_i + 18'(pixel_q);
            total_ii = acc_ii + 26'(pixel_square);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (valid_q) begin
            acc_ti <= total_ti;
            acc_i  <= total_i;
            acc_ii <= total_ii;
        end
    end

    // HOLDING REGISTER
    always_ff @(posedge gated_clk) begin
        if (valid_q && last_q) begin
            sum_ti <= total_ti;
            sum_i  <= total_i;
            sum_ii <= total_ii;
        end else if (shift) begin
            sum_ti <= next_sum_ti;
            sum_i  <= next_sum_i;
            sum_ii <= next_sum_ii;
        end
    end

endmodule
