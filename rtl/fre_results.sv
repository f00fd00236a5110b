// Output register slice for the result stream.
module fre_results (
    input  logic        clk,
    input  logic        clear_n,
    input  logic        scan_en,

    // RESULT BEATS
    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [63:0] beat_data,
    input  logic        beat_error,
    input  logic        beat_first,
    input  logic        beat_last,

    // RESULT STREAM
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_error,
    output logic        res_first,
    output logic        res_last
);

    logic        spare_valid;
    logic [66:0] spare;   // {error, first, last, data}
    logic        output_free;
    logic        take;

    assign beat_ready  = ~spare_valid;
    assign take        = beat_valid & ~spare_valid;
    assign output_free = ~res_valid | res_ready;

    // HANDSHAKE
    // Every register clears at a clk edge, so an offered beat is either taken whole or withdrawn.
    always_ff @(posedge clk) begin
        if (!clear_n) begin
            res_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_free) begin
            res_valid   <= spare_valid | take;
            spare_valid <= 1'b0;
        end else if (take) begin
            spare_valid <= 1'b1;
        end
    end

    // OUTPUT BEAT
    // Loads from the spare when it holds a beat, otherwise from the input, and clears with the unit.
    logic output_clock_en;
    logic output_clk;

    assign output_clock_en = (output_free & (spare_valid | beat_valid)) | ~clear_n;

    fre_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_clock_en),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (!clear_n) begin
            {res_error, res_first, res_last, res_data} <= '0;
        end else if (spare_valid) begin
            {res_error, res_first, res_last, res_data} <= spare;
        end else begin
            {res_error, res_first, res_last, res_data} <= {beat_error, beat_first, beat_last, beat_data};
        end
    end

    // SPARE BEAT
    // Takes a beat that arrives while the output is stalled.
    logic spare_clock_en;
    logic spare_clk;

    assign spare_clock_en = (~output_free & take) | ~clear_n;

    fre_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_clock_en),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        if (!clear_n) begin
            spare <= '0;
        end else begin
            spare <= {beat_error, beat_first, beat_last, beat_data};
        end
    end

endmodule
