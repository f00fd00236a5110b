// Core reset with clk-edge assertion for everything but the memory test.
module fre_core_reset (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic mbist_rst_n,
    output logic port_clear_n,
    output logic rst_n_out,
    output logic clear_n
);

    // MEMORY TEST RESET
    // Asserted asynchronously, so that a reset in a memory test drops A_BIST_EN at once.
    logic meta;
    logic released;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta     <= 1'b0;
            released <= 1'b0;
        end else begin
            meta     <= 1'b1;
            released <= meta;
        end
    end

    // CLK-EDGE STAGES
    // The north-edge ports clear one edge before the core, so they change only at clk edges and
    // see no register behind them cleared between edges. released falls between clk edges, so
    // the first stage may resolve late and feeds nothing else.
    logic assert_meta;
    logic port_stage;
    logic core_stage;
    logic stage_clear_n;

    // Cleared only in scan mode, because they hold shifted data when scan mode ends
    assign stage_clear_n = ~scan_mode | rst_n_in;

    always_ff @(posedge clk or negedge stage_clear_n) begin
        if (!stage_clear_n) begin
            assert_meta <= 1'b0;
            port_stage  <= 1'b0;
            core_stage  <= 1'b0;
        end else begin
            assert_meta <= released;
            port_stage  <= assert_meta;
            core_stage  <= port_stage;
        end
    end

    assign mbist_rst_n  = scan_mode ? rst_n_in : released;
    assign port_clear_n = port_stage;
    assign rst_n_out    = scan_mode ? rst_n_in : core_stage;
    assign clear_n      = core_stage;

endmodule
