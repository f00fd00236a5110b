// Second top level for the check's self-test: apb_irq is forced unknown once the first reset has ended.
module fre_xcheck_fault;

  initial begin
    #1us;
    force fre_xcheck_tb.dut.apb_irq = 1'bx;
  end

endmodule
