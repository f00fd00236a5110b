// Single-port 512x64 SRAM macro with registered read data.
module fre_sram_512x64 (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        scan_en,

    // FUNCTIONAL PORT
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout,

    // BIST PORT
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_din,
    input  logic [63:0] bist_bm,
    output logic [63:0] bist_dout
);

    logic [63:0] macro_dout;
    logic [63:0] dout_reg;

    // Keep the macro idle during scan shift and capture
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men & ~scan_mode),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en & ~scan_mode),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // READ DATA REGISTER
    // The macro output changes only at a read or write-through, on either port, so the register
    // is clocked in the cycle after one. The wrapper has no reset, but the enable flop takes its
    // input from reset flops, so it is known after the first clk edge of a reset.
    logic dout_clock_en;
    logic dout_clk;

    always_ff @(posedge clk) begin
        dout_clock_en <= ~scan_mode & (bist_en ? bist_men & bist_ren : men & ren);
    end

    fre_clock_gate u_dout_gate (
        .clk         (clk),
        .enable      (dout_clock_en),
        .test_enable (scan_en),
        .gated_clk   (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
        dout_reg <= macro_dout;
    end

    assign dout      = dout_reg;
    assign bist_dout = dout_reg;

endmodule
