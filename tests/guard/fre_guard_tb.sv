// Testbench of the core's refusal of a request raised before a core reset shorter than the interface allows.
module fre_guard_tb;

  import fre_cases_pkg::ADDR_ID, fre_cases_pkg::ADDR_SCORE_MIN, fre_cases_pkg::ID_VALUE,
         fre_cases_pkg::SCORE_MIN_RESET;

  localparam real RST_N_MIN_NS = 80.0;
  localparam real PRESETN_MIN_NS = 100.0;
  localparam logic [31:0] CUT_VALUE = 32'h0000_7FFF;

  // CLOCKS
  // The two clocks come back into step every five pclk cycles, so PSEL is raised on each of those
  // five edges in turn to meet every phase of clk.
  real clk_period = 7.142;                // ns; +period_ns overrides it
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_START = 3.1;
  localparam int PHASES = 5;

  logic clk = 1'b0, pclk = 1'b0;
  logic rst_n = 1'b1, presetn = 1'b1;
  longint cycle = 0, pclk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end
  initial #(PCLK_START) forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // DESIGN
  // The streams, the memory test and scan stay idle.
  logic apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;

  fre_top dut (
    .clk, .rst_n, .pclk, .presetn,
    .pix_data ('0), .pix_first (1'b0), .pix_last (1'b0), .pix_valid (1'b0), .pix_ready (),
    .res_data (), .res_first (), .res_last (), .res_error (), .res_valid (), .res_ready (1'b1),
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready,
    .apb_pslverr, .apb_irq (),
    .mbist_start (1'b0), .mbist_done (), .mbist_fail (),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out ()
  );

  // VERDICT
  // Each error is printed as it is found, and a failed run ends in BENCH FAIL and one $error,
  // which Verilator takes as a stop.
  localparam int MAX_ERRORS = 10;
  int errors = 0;
  string test_name = "";

  function automatic void end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // The run stops at the tenth error.
  function automatic void check(bit ok, string what);
    if (ok)
      return;
    errors++;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, what);
    if (errors == MAX_ERRORS)
      end_run();
  endfunction

  // GUARD PROBE
  // fre_guard_probe, bound into fre_regs, reports each clk edge at which the core is out of reset
  // with the request up and not armed, and whether the core then refused it. The mutants check
  // flattens fre_regs away, so the refusal test also runs without it.
  int probes = 0;
  bit point_reached = 0;
  string point = "";

  function automatic void register_probe();
    probes++;
  endfunction

  function automatic void guard_reached();
    point_reached = 1;
  endfunction

  function automatic void guard_answered(bit refused);
    check(refused, {point, ": the core did not refuse the request that it found unarmed"});
  endfunction

  // APB MASTER
  // Drives 1 ns after a pclk edge and samples at the falling edge.
  localparam real DRIVE_DELAY = 1.0;
  localparam int APB_TIMEOUT = 400;        // pclk cycles

  typedef struct {
    bit done;
    bit error;
    logic [31:0] data;
  } answer_t;

  task automatic apb_access(bit write, logic [13:0] address, logic [31:0] wdata, output answer_t answer);
    answer = '{done: 1'b0, error: 1'b0, data: '0};
    @(posedge pclk) #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : '0;
    @(posedge pclk) #(DRIVE_DELAY);
    apb_penable = 1'b1;
    repeat (APB_TIMEOUT) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        answer = '{done: 1'b1, error: apb_pslverr, data: apb_prdata};
        break;
      end
    end
    @(posedge pclk) #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check(answer.done, $sformatf("APB access to %h timed out", address));
    check(!answer.done || !$isunknown({answer.error, answer.data}),
          $sformatf("access to %h answered pslverr %b, prdata %h", address, answer.error, answer.data));
  endtask

  // The first read that the core answers after a reset.
  task automatic first_answer(logic [13:0] address, string what, output logic [31:0] data);
    answer_t answer;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_access(1'b0, address, '0, answer);
      data = answer.data;
      if (answer.done && !answer.error)
        return;
    end
    check(1'b0, $sformatf("%s: APB still answers PSLVERR long after the reset", what));
  endtask

  // SHORT CORE RESET
  // Every pulse here is shorter than the 80 ns minimum of rst_n, so outside the interface, and
  // tests the robustness of the core's guard rather than a legal use. PSEL of a SCORE_MIN write
  // rises first. rst_n falls at a delay from the pclk edge at which the bridge raises the
  // request, which is negative when it falls before that edge. The bridge raises it on the first
  // edge after PSEL only once the last handshake has ended, hence the gap.
  localparam int IDLE_GAP = 6;             // pclk cycles

  function automatic string point_name(int phase, real delay, real pulse);
    return $sformatf("rst_n pulse of %0.1f ns (%0.2f clk cycles, below the %0.0f ns minimum, outside the interface) at %0.2f ns from the request, pclk phase %0d",
                     pulse, pulse / clk_period, RST_N_MIN_NS, delay, phase);
  endfunction

  task automatic cut_request(int phase, real delay, real pulse, output bit reached, output bit refused,
                             output bit written);
    string what = point_name(phase, delay, pulse);
    answer_t answer;
    logic [31:0] value;
    repeat (IDLE_GAP) @(posedge pclk);
    while ((pclk_cycle + 1) % PHASES != phase)
      @(posedge pclk);
    point_reached = 0;
    point = what;
    fork
      apb_access(1'b1, ADDR_SCORE_MIN, CUT_VALUE, answer);
      begin
        @(posedge apb_psel);
        #(PCLK_PERIOD - DRIVE_DELAY + delay);
        rst_n = 1'b0;
        #(pulse);
        rst_n = 1'b1;
      end
    join
    check(answer.done, {what, ": the SCORE_MIN write never completed"});
    first_answer(ADDR_SCORE_MIN, what, value);
    check(value === SCORE_MIN_RESET || value === CUT_VALUE,
          $sformatf("%s: SCORE_MIN reads %h, neither the reset value nor the written one", what, value));
    reached = point_reached;
    refused = answer.error;
    written = value === CUT_VALUE;
  endtask

  function automatic void check_refused(string what, bit refused, bit written);
    check(refused && !written, $sformatf("%s: the request was up when the core left reset, and the write was answered %s and %s",
                                         what, refused ? "PSLVERR" : "OKAY", written ? "performed" : "not performed"));
  endfunction

  // REFUSAL
  // rst_n falls after the bridge has raised the request, and is short enough that the request is
  // still up when the core leaves reset at every delay and phase, as the threshold test measures.
  // The ports must show the write refused and not performed, and the guard probe, where it is
  // bound, that the core refused it. The five phases of a point run back to back, because clk
  // drifts against pclk by 4 ps every 100 ns.
  localparam real REFUSE_DELAY_FIRST = 0.25;
  localparam real REFUSE_DELAY_LAST = 15.25;
  localparam real REFUSE_DELAY_STEP = 1.0;
  // The core's reset asserts three clk edges after rst_n falls, and the core can take the request
  // at those edges. A 17 ns pulse missed the guard at one delay and phase of this sweep, although
  // the threshold test finds every pulse up to 19 ns reaching it, because clk meets pclk at other
  // phases in the two sweeps. The longest pulse here stays 3 ns below that miss.
  localparam real REFUSE_PULSE_FIRST = 0.5;
  localparam real REFUSE_PULSE_LONGEST = 14.0;
  localparam real REFUSE_PULSE_STEP = 1.5;

  task automatic test_refuse();
    int points = 0;
    int reached_points = 0;
    for (real delay = REFUSE_DELAY_FIRST; delay <= REFUSE_DELAY_LAST; delay += REFUSE_DELAY_STEP)
      for (real pulse = REFUSE_PULSE_FIRST; pulse <= REFUSE_PULSE_LONGEST; pulse += REFUSE_PULSE_STEP)
        for (int phase = 0; phase < PHASES; phase++) begin
          string what = point_name(phase, delay, pulse);
          bit reached;
          bit refused;
          bit written;
          cut_request(phase, delay, pulse, reached, refused, written);
          check_refused(what, refused, written);
          if (probes > 0)
            check(reached, {what, ": the request never reached the core's guard"});
          points++;
          reached_points += int'(reached);
        end
    $display("%0d rst_n pulses of %0.1f to %0.1f ns, below the %0.0f ns minimum and outside the interface, each refused a SCORE_MIN write raised before it",
             points, REFUSE_PULSE_FIRST, REFUSE_PULSE_LONGEST, RST_N_MIN_NS);
    if (probes > 0)
      $display("the guard probe saw the request reach the core's guard after %0d of them", reached_points);
  endtask

  // THRESHOLD
  // Each point is judged by the guard probe. The threshold is the longest pulse after which the
  // request is up and the core not armed at a clk edge, at any delay and phase. The delays run
  // from PSEL to the last that still comes before the core can take the request, offset by a
  // quarter of a nanosecond to keep rst_n off the pclk edges.
  localparam real THRESHOLD_DELAY_FIRST = DRIVE_DELAY - PCLK_PERIOD + 0.25;
  localparam real THRESHOLD_DELAY_STEP = 1.0;
  localparam int THRESHOLD_DELAYS = 35;    // to 15.25 ns after the request edge
  localparam real THRESHOLD_PULSE_STEP = 0.5;

  task automatic test_threshold();
    real longest[THRESHOLD_DELAYS];        // at any phase
    real unbroken[THRESHOLD_DELAYS];       // with every shorter pulse, at every phase
    real threshold = 0.0;
    real threshold_delay = 0.0;
    real after_request = RST_N_MIN_NS;
    int points = 0;
    int reached_points = 0;
    int bridge_refused = 0;
    int performed_okay = 0;
    int performed_error = 0;
    real performed_error_longest = 0.0;
    check(probes == 1, $sformatf("%0d guard probes found in fre_regs", probes));
    for (int index = 0; index < THRESHOLD_DELAYS; index++) begin
      longest[index] = 0.0;
      unbroken[index] = RST_N_MIN_NS;
    end

    for (int phase = 0; phase < PHASES; phase++)
      for (int index = 0; index < THRESHOLD_DELAYS; index++) begin
        real delay = THRESHOLD_DELAY_FIRST + index * THRESHOLD_DELAY_STEP;
        bit missed = 0;
        for (real pulse = THRESHOLD_PULSE_STEP; pulse < RST_N_MIN_NS; pulse += THRESHOLD_PULSE_STEP) begin
          bit reached;
          bit refused;
          bit written;
          cut_request(phase, delay, pulse, reached, refused, written);
          points++;
          if (reached) begin
            check_refused(point_name(phase, delay, pulse), refused, written);
            reached_points++;
            if (pulse > longest[index])
              longest[index] = pulse;
          end else begin
            if (!written)
              bridge_refused++;
            else if (refused) begin
              performed_error++;
              if (pulse > performed_error_longest)
                performed_error_longest = pulse;
            end
            else
              performed_okay++;
            if (!missed && pulse - THRESHOLD_PULSE_STEP < unbroken[index])
              unbroken[index] = pulse - THRESHOLD_PULSE_STEP;
            missed = 1;
          end
        end
      end

    // REPORT
    $display("%0d rst_n pulses of %0.1f to %0.1f ns, all below the %0.0f ns minimum and outside the interface, each after a SCORE_MIN write was raised:",
             points, THRESHOLD_PULSE_STEP, RST_N_MIN_NS - THRESHOLD_PULSE_STEP, RST_N_MIN_NS);
    $display("  %0d reached the core's guard and were refused", reached_points);
    $display("  %0d missed it, with the request dropped by the bridge in the reset and refused", bridge_refused);
    $display("  %0d missed it, with the request reaching the core after the reset: performed, answered OKAY", performed_okay);
    $display("  %0d missed it, with the request reaching the core after the reset: performed, answered PSLVERR (pulses up to %0.1f ns)",
             performed_error, performed_error_longest);
    $display("rst_n from the request edge   longest pulse reaching the guard   every pulse up to, at every phase");
    for (int index = 0; index < THRESHOLD_DELAYS; index++) begin
      real delay = THRESHOLD_DELAY_FIRST + index * THRESHOLD_DELAY_STEP;
      $display("  %6.2f ns                      %4.1f ns                            %4.1f ns", delay, longest[index], unbroken[index]);
      if (longest[index] > threshold) begin
        threshold = longest[index];
        threshold_delay = delay;
      end
      if (delay > 0.0 && unbroken[index] < after_request)
        after_request = unbroken[index];
    end
    $display("guard threshold: %0.1f ns (%0.2f clk cycles, %0.2f pclk cycles), the longest rst_n pulse that reached the guard, with rst_n falling %0.2f ns from the request edge",
             threshold, threshold / clk_period, threshold / PCLK_PERIOD, threshold_delay);
    $display("guard threshold: with rst_n falling after the request edge, every pulse up to %0.1f ns (%0.2f clk cycles) reached it",
             after_request, after_request / clk_period);
    check(reached_points > 0, "no pulse reached the core's guard");
    check(threshold < RST_N_MIN_NS - THRESHOLD_PULSE_STEP,
          "the guard was reached up to the longest pulse swept, so the threshold lies outside the sweep");
    check(after_request >= REFUSE_PULSE_LONGEST,
          $sformatf("the refusal test runs pulses up to %0.1f ns, longer than reach the guard at every delay", REFUSE_PULSE_LONGEST));
  endtask

  // WATCHDOG
  // Every access has its own time-out, so only the length of the run is bounded here.
  localparam real WATCHDOG_NS = 50.0e6;

  initial begin
    #(WATCHDOG_NS);
    check(1'b0, $sformatf("watchdog: %0.0f ms of simulated time", WATCHDOG_NS / 1.0e6));
    end_run();
  end

  // MAIN
  // Both resets at the longer of their minimum lengths.
  initial begin
    logic [31:0] id;
    void'($value$plusargs("test=%s", test_name));
    #0.5 {rst_n, presetn} = 2'b00;
    #(PRESETN_MIN_NS) {rst_n, presetn} = 2'b11;
    first_answer(ADDR_ID, "power-on reset", id);
    check(id === ID_VALUE, $sformatf("ID reads %h after the power-on reset", id));

    case (test_name)
      "refuse": test_refuse();
      "threshold": test_threshold();
      default: check(1'b0, $sformatf("unknown test '%s'", test_name));
    endcase

    end_run();
  end

endmodule

// GUARD PROBE
// Bound by module name into the RTL. At a clk edge the values before the edge are those that
// fre_regs acts on. The core refuses an unarmed request at the edge that finds it, so ack and
// ack_error stand high at the next edge. The ports cannot show a missing refusal: core_running
// is low for at least three clk cycles in every core reset, pclk sees that, and the bridge then
// withdraws the request on its own.
module fre_guard_probe (
  input wire clk,
  input wire rst_sync_n,
  input wire req,
  input wire armed,
  input wire ack,
  input wire ack_error
);

  bit refusal_due = 1'b0;

  initial fre_guard_tb.register_probe();

  always @(posedge clk) begin
    if (refusal_due && rst_sync_n)
      fre_guard_tb.guard_answered(ack && ack_error);
    refusal_due = rst_sync_n && req && !armed && !ack;
    if (rst_sync_n && req && !armed)
      fre_guard_tb.guard_reached();
  end

endmodule

bind fre_regs fre_guard_probe u_guard_probe (
  .clk        (clk),
  .rst_sync_n (rst_sync_n),
  .req        (req),
  .armed      (armed),
  .ack        (ack),
  .ack_error  (ack_error)
);
