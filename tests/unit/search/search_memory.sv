// Read-only memory model with the wrappers' two-cycle read latency.
module search_memory #(
    parameter int WORDS = 256,
    parameter int WIDTH = 32
) (
    input  logic                     clk,
    input  logic                     men,
    input  logic                     ren,
    input  logic [$clog2(WORDS)-1:0] addr,
    output logic [WIDTH-1:0]         dout
);

    logic [WIDTH-1:0] contents [WORDS];
    logic [WIDTH-1:0] macro_dout;

    // the macro holds its output between reads, the wrapper registers it every cycle
    always_ff @(posedge clk) begin
        if (men && ren) begin
            macro_dout <= contents[addr];
        end
        dout <= macro_dout;
    end

endmodule
