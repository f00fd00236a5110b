// Output register slice for the result stream.
module fre_results (
    input  logic        clk,
    input  logic        rst_sync_n,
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

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            res_valid   <= 1'b0;
            res_data    <= '0;
            res_error   <= 1'b0;
            res_first   <= 1'b0;
            res_last    <= 1'b0;
            spare_valid <= 1'b0;
            spare       <= '0;
        end else if (output_free) begin
            if (spare_valid) begin
                res_valid   <= 1'b1;
                {res_error, res_first, res_last, res_data} <= spare;
                spare_valid <= 1'b0;
            end else begin
                res_valid <= take;
                if (take) begin
                    {res_error, res_first, res_last, res_data} <= {beat_error, beat_first, beat_last, beat_data};
                end
            end
        end else if (take) begin
            spare_valid <= 1'b1;
            spare       <= {beat_error, beat_first, beat_last, beat_data};
        end
    end

endmodule
