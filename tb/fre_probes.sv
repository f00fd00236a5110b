// SRAM PINS
// Bound by module name, because synthesis and the mutant flow flatten the wrappers and an
// instance path would not resolve there. The probe goes into the core model that all three
// macros share, whose ports are the macro's own pins, so that one forced name serves them all.
module fre_macro_probe #(
  parameter int WIDTH = 0,
  parameter int ADDRESS_BITS = 0
) (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire [ADDRESS_BITS-1:0] address,
  input wire bist_en
);

  int index;

  initial index = fre_tb.register_macro($sformatf("%m"), WIDTH);

  always @(posedge clk)
    fre_tb.sample_macro(index, men, wen, ren, 9'(address), bist_en);

  // STUCK DATA OUTPUT BIT
  for (genvar b = 0; b < WIDTH; b++) begin : g_stuck
    always @(fre_tb.stuck_macro)
      if (index >= 0 && fre_tb.stuck_macro == index && fre_tb.stuck_bit(index) == b) begin
        if (fre_tb.stuck_value(index))
          force sram_1p_model.A_DOUT[b] = 1'b1;
        else
          force sram_1p_model.A_DOUT[b] = 1'b0;
      end else begin
        release sram_1p_model.A_DOUT[b];
      end
  end

endmodule

bind sram_1p_model fre_macro_probe #(
  .WIDTH        (WIDTH),
  .ADDRESS_BITS (ADDRESS_BITS)
) u_bench_probe (
  .clk     (A_CLK),
  .men     (A_MEN),
  .wen     (A_WEN),
  .ren     (A_REN),
  .address (A_ADDR),
  .bist_en (A_BIST_EN)
);

// CLOCK-GATE ENABLES
module fre_gate_probe (
  input wire clk,
  input wire enable
);

  int lane;

  initial lane = fre_tb.register_gate($sformatf("%m"));

  always @(posedge clk)
    if (lane >= 0)
      fre_tb.sample_lane(lane, enable);

endmodule

bind sg13g2_slgcp_1 fre_gate_probe u_bench_probe (
  .clk    (CLK),
  .enable (GATE)
);
