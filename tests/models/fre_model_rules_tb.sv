// PIN SEQUENCES FOR THE A_BIST_EN RULE
// One 256 x 16 model driven straight at its pins. +case picks a sequence: "legal" holds to the
// rule throughout, and each other case breaks it once.
module fre_model_rules_tb;

  localparam real PERIOD = 7.142;

  logic clk = 1'b0;
  logic men = 1'b0;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  wire [15:0] dout;
  string name = "legal";

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (8'd0),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (16'hFFFF),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (8'd1),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'hFFFF)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Pins change at a rising edge, as flops on clk would, except where a case moves them between edges
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic test_run(bit men_at_change);
    bist_en <= 1'b1;
    bist_men <= men_at_change;
    step(2);
    bist_men <= 1'b1;
    step(4);
    bist_men <= 1'b0;
    step(2);
    bist_en <= 1'b0;
    step(2);
  endtask

  // A_MEN high after the cut, until the next edge or for a nanosecond
  task automatic cut(bit men_after, bit pulse = 1'b0);
    bist_en <= 1'b1;
    step(2);
    bist_men <= 1'b1;
    step(3);
    #2.0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    #1.0;
    men = men_after;
    if (pulse) begin
      #1.0;
      men = 1'b0;
    end
    step(3);
    men <= 1'b0;
    step(2);
  endtask

  initial begin
    void'($value$plusargs("case=%s", name));
    step(3);
    case (name)
      "legal": begin
        test_run(1'b0);
        cut(1'b0);
        men <= 1'b1;
        step(3);
        men <= 1'b0;
        step(2);
      end
      "enable_with_men": test_run(1'b1);
      "men_after_cut": cut(1'b1);
      "men_pulse_after_cut": cut(1'b1, 1'b1);
      "rise_off_edge": begin
        #2.0;
        bist_en = 1'b1;
        step(3);
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    $display("RULES RUN %s done", name);
    $finish;
  end

endmodule
