// Scan shift through every chain of the placed netlist, with chain lengths given as plusargs.
module fre_scan_tb;

  localparam int MAX_CHAINS = 8;
  localparam int TAIL = 200;               // bits compared after the first one arrives
  localparam real SHIFT_PERIOD = 40.0;

  // CLOCKS
  // pclk runs a quarter period behind clk, so that the two domains never share an edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) pclk = ~pclk;
  end

  // DESIGN
  wire pix_ready;
  wire [63:0] res_data;
  wire res_first;
  wire res_last;
  wire res_error;
  wire res_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire mbist_done;
  wire [6:0] mbist_fail;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  fre_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_data    (64'd0),
    .pix_first   (1'b0),
    .pix_last    (1'b0),
    .pix_valid   (1'b0),
    .pix_ready   (pix_ready),
    .res_data    (res_data),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_error   (res_error),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN SETUP
  int chains = 0;
  int length [MAX_CHAINS];
  int inverted [MAX_CHAINS];
  string clock [MAX_CHAINS];
  int errors = 0;
  int finished = 0;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "SCAN FAIL: +chains=N (1 to %0d) is missing", MAX_CHAINS);
    for (int index = 0; index < chains; index++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", index), length[index])
          || !$value$plusargs($sformatf("inverted_%0d=%%d", index), inverted[index])
          || !$value$plusargs($sformatf("clock_%0d=%%s", index), clock[index]))
        $fatal(1, "SCAN FAIL: chain %0d has no length, inversion or clock", index);
      if (clock[index] != "clk" && clock[index] != "pclk")
        $fatal(1, "SCAN FAIL: chain %0d is clocked by %s", index, clock[index]);
    end
  end

  // WATCHDOG
  initial begin
    int longest;
    #0;
    longest = 0;
    foreach (length[index])
      if (index < chains && length[index] > longest)
        longest = length[index];
    #(SHIFT_PERIOD * (longest + TAIL + 10));
    $fatal(1, "SCAN FAIL: the shift did not end");
  end

  task automatic wait_falling(string name);
    if (name == "pclk")
      @(negedge pclk);
    else
      @(negedge clk);
  endtask

  function automatic void report(int index, string text);
    errors++;
    if (errors <= 20)
      $error("chain %0d: %s", index, text);
  endfunction

  // SHIFT
  // Every flop starts unknown, so scan_out must stay unknown for exactly length - 1 shifts and
  // then repeat the pattern from its first bit on.
  for (genvar index = 0; index < MAX_CHAINS; index++) begin : g_chain
    initial begin
      bit pattern [$];
      bit expected;
      #0;
      if (index < chains) begin
        pattern.push_back(1'($urandom));
        scan_in[index] = pattern[0];
        for (int shifts = 1; shifts <= length[index] + TAIL; shifts++) begin
          wait_falling(clock[index]);
          if (shifts < length[index]) begin
            if (!$isunknown(scan_out[index]))
              report(index, $sformatf("known value after %0d shifts, length is %0d", shifts, length[index]));
          end else begin
            expected = pattern[shifts - length[index]] ^ 1'(inverted[index]);
            if (scan_out[index] !== expected)
              report(index, $sformatf("bit %0d read %b after %0d shifts, expected %b",
                                      shifts - length[index], scan_out[index], shifts, expected));
          end
          pattern.push_back(1'($urandom));
          scan_in[index] = pattern[shifts];
        end
        $display("chain %0d (%s): %0d flops shifted", index, clock[index], length[index]);
      end
      finished++;
    end
  end

  // MACROS IDLE
  // Scan mode must hold every macro enable low while the chains shift random data.
  wire [13:0] macro_enables = {
    dut.\u_bank0.u_macro .A_MEN, dut.\u_bank0.u_macro .A_BIST_EN,
    dut.\u_bank1.u_macro .A_MEN, dut.\u_bank1.u_macro .A_BIST_EN,
    dut.\u_bank2.u_macro .A_MEN, dut.\u_bank2.u_macro .A_BIST_EN,
    dut.\u_bank3.u_macro .A_MEN, dut.\u_bank3.u_macro .A_BIST_EN,
    dut.\u_quarter.u_macro .A_MEN, dut.\u_quarter.u_macro .A_BIST_EN,
    dut.\u_fine_tmpl.u_macro .A_MEN, dut.\u_fine_tmpl.u_macro .A_BIST_EN,
    dut.\u_coarse_tmpl.u_macro .A_MEN, dut.\u_coarse_tmpl.u_macro .A_BIST_EN
  };

  always @(posedge clk)
    if (macro_enables !== '0) begin
      errors++;
      $error("a macro enable is %b in scan mode", macro_enables);
    end

  // VERDICT
  initial begin
    wait (finished == MAX_CHAINS);
    if (errors == 0)
      $display("SCAN PASS: %0d chains", chains);
    else
      $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
