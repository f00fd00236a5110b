// OWN MODEL BESIDE THE KIT'S
// Bound into each of the kit's macro models, with the same pins driving a renamed copy of the
// own model. A_DOUT is compared at every falling A_CLK edge, unknown bits included.
module fre_model_compare #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input wire                    A_CLK,
  input wire                    A_MEN,
  input wire                    A_WEN,
  input wire                    A_REN,
  input wire [ADDRESS_BITS-1:0] A_ADDR,
  input wire [WIDTH-1:0]        A_DIN,
  input wire                    A_DLY,
  input wire [WIDTH-1:0]        A_DOUT,
  input wire [WIDTH-1:0]        A_BM,
  input wire                    A_BIST_CLK,
  input wire                    A_BIST_EN,
  input wire                    A_BIST_MEN,
  input wire                    A_BIST_WEN,
  input wire                    A_BIST_REN,
  input wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input wire [WIDTH-1:0]        A_BIST_DIN,
  input wire [WIDTH-1:0]        A_BIST_BM
);

  wire [WIDTH-1:0] own_dout;
  longint cycles = 0;
  longint differences = 0;

  if (WIDTH == 64) begin : g_512x64
    own_RM_IHPSG13_1P_512x64_c2_bm_bist u_own (.A_DOUT(own_dout), .*);
  end else if (WIDTH == 32) begin : g_256x32
    own_RM_IHPSG13_1P_256x32_c2_bm_bist u_own (.A_DOUT(own_dout), .*);
  end else begin : g_256x16
    own_RM_IHPSG13_1P_256x16_c2_bm_bist u_own (.A_DOUT(own_dout), .*);
  end

  always @(negedge A_CLK) begin
    cycles++;
    if (own_dout !== A_DOUT) begin
      differences++;
      if (differences <= 10)
        $error("%m: A_DOUT %h from the own model, %h from the kit's, at %.3f ns", own_dout, A_DOUT, $realtime);
    end
  end

  final
    $display("MODEL COMPARE %m: %0d cycles, %0d differences", cycles, differences);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist fre_model_compare #(.WIDTH(64), .ADDRESS_BITS(9)) u_compare (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist fre_model_compare #(.WIDTH(32), .ADDRESS_BITS(8)) u_compare (.*);
bind RM_IHPSG13_1P_256x16_c2_bm_bist fre_model_compare #(.WIDTH(16), .ADDRESS_BITS(8)) u_compare (.*);
