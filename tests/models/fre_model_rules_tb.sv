// PIN SEQUENCES FOR THE MODEL'S RULES
// One 256 x 16 model driven straight at its pins. +case picks a sequence: "legal" holds to the
// A_BIST_EN rule and the access pin rule throughout, and each other case breaks one of them once.
module fre_model_rules_tb;

  localparam real PERIOD = 7.142;

  logic clk = 1'b0;
  logic men = 1'b0;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic [7:0] addr = 8'd0;
  logic [15:0] din = 16'd0;
  logic [15:0] bm = 16'hFFFF;
  wire [15:0] dout;
  string name = "legal";

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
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

  // An access over two edges whose pins move at the edges, then pins that move away from an
  // edge once A_MEN has been low at one edge and since
  task automatic access_then_idle();
    men <= 1'b1;
    addr <= 8'd5;
    din <= 16'h1234;
    step(2);
    addr <= 8'd6;
    bm <= 16'h00FF;
    step();
    men <= 1'b0;
    step(2);
    #2.0;
    addr = 8'd7;
    din = 16'hBEEF;
    bm = 16'hFFFF;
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
        access_then_idle();
      end
      "enable_with_men": test_run(1'b1);
      "men_after_cut": cut(1'b1);
      "men_pulse_after_cut": cut(1'b1, 1'b1);
      "rise_off_edge": begin
        #2.0;
        bist_en = 1'b1;
        step(3);
      end
      "address_in_access": begin
        men <= 1'b1;
        step(2);
        #2.0;
        addr = 8'd9;
        step(2);
      end
      "data_after_access": begin
        men <= 1'b1;
        step(2);
        men <= 1'b0;
        #2.0;
        din = 16'h0F0F;
        step(2);
      end
      "mask_with_enable": begin
        step();
        #2.0;
        bm = 16'h0F0F;
        men = 1'b1;
        step();
        men <= 1'b0;
        step(2);
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    $display("RULES RUN %s done", name);
    $finish;
  end

endmodule
