// Four-state reset check of the RTL: no control output may be unknown once a reset has acted.
module fre_xcheck_tb;

  import fre_cases_pkg::*;

  real clk_period = 7.142;                // ns; +period_ns overrides it
  localparam real PCLK_PERIOD = 20.0;
  localparam real RST_N_MIN_NS = 80.0;
  localparam real PRESETN_MIN_NS = 100.0;
  localparam int SETTLE_CYCLES = 8;        // clk cycles from a release until the checks start
  localparam int CHECK_CYCLES = 200;       // clk cycles checked after each reset
  localparam real DRIVE_DELAY = 1.0;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [63:0] pix_data = '0;
  logic pix_first = 1'b0;
  logic pix_last = 1'b0;
  logic pix_valid = 1'b0;
  wire pix_ready;
  wire [63:0] res_data;
  wire res_first;
  wire res_last;
  wire res_error;
  wire res_valid;
  logic res_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire [6:0] mbist_fail;
  wire [7:0] scan_out;

  fre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_data    (pix_data),
    .pix_first   (pix_first),
    .pix_last    (pix_last),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .res_data    (res_data),
    .res_first   (res_first),
    .res_last    (res_last),
    .res_error   (res_error),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  wire [23:0] controls = {pix_ready, res_valid, res_first, res_last, res_error, apb_pready,
                          apb_pslverr, apb_irq, mbist_done, mbist_fail, scan_out};

  function automatic string names(logic [23:0] value);
    string list = "";
    string labels [24] = '{"pix_ready", "res_valid", "res_first", "res_last", "res_error",
                           "apb_pready", "apb_pslverr", "apb_irq", "mbist_done",
                           "mbist_fail[6]", "mbist_fail[5]", "mbist_fail[4]", "mbist_fail[3]",
                           "mbist_fail[2]", "mbist_fail[1]", "mbist_fail[0]",
                           "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                           "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
    for (int bit_index = 23; bit_index >= 0; bit_index--)
      if ($isunknown(value[bit_index]))
        list = {list, " ", labels[23 - bit_index]};
    return list;
  endfunction

  // CHECKS
  int errors = 0;
  bit checking = 1'b0;
  string phase = "";

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $error("%s: %s", phase, text);
  endfunction

  always @(posedge clk)
    if (checking && $isunknown(controls))
      report($sformatf("unknown after the reset:%s", names(controls)));

  // The ports clear at the third rising clk edge after rst_n falls. A fourth edge needs a
  // metastable first stage, which zero-delay simulation never has. An edge in the time step of
  // the fall comes before it, so edges are counted by time.
  localparam int PORT_CLEAR_EDGES = 3;
  realtime rst_n_fell = 0.0;
  int edges_in_reset = 0;

  always @(negedge rst_n) begin
    rst_n_fell = $realtime;
    edges_in_reset = 0;
  end

  always @(posedge clk)
    if (!rst_n && $realtime > rst_n_fell)
      edges_in_reset++;

  always @(negedge clk) begin
    if (!rst_n && edges_in_reset >= PORT_CLEAR_EDGES && (pix_ready !== 1'b0 || res_valid !== 1'b0))
      report($sformatf("pix_ready %b and res_valid %b at clk edge %0d of a core reset", pix_ready, res_valid,
                       edges_in_reset));
    if (!presetn && apb_irq !== 1'b0)
      report($sformatf("apb_irq %b while presetn is low", apb_irq));
  end

  // STIMULUS
  task automatic pulse_resets(bit core, bit apb, string name);
    real length;
    phase = name;
    checking = 1'b0;
    #($urandom_range(0, 9) * 1.0);
    length = apb ? PRESETN_MIN_NS : RST_N_MIN_NS;
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
  endtask

  // Traffic between the resets, so that each one cuts a transfer in flight
  task automatic apb_access(bit write, logic [13:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waited = 0;
    rdata = 'x;
    error = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && presetn && waited < 100);
    if (apb_pready === 1'b1) begin
      rdata = apb_prdata;
      error = apb_pslverr;
    end
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(logic [13:0] address);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b0, address, '0, rdata, error);
  endtask

  task automatic offer_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      @(posedge clk);
      pix_valid <= 1'b1;
      pix_first <= beat == 0;
      pix_data <= {$urandom, $urandom};
    end
    @(posedge clk);
    pix_valid <= 1'b0;
    pix_first <= 1'b0;
  endtask

  task automatic run_checked(string name);
    fork
      apb_read(14'h008);
      offer_beats(4);
    join_none
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("%s: %0d cycles checked", name, CHECK_CYCLES);
  endtask

  // WHOLE JOBS
  // Jobs of the SCORE_MIN run in tests/cases/, so that each search ends in the score test. The
  // first passes every slot, at a score equal to its SCORE_MIN, and the second fails a slot on its
  // score, which skips the edge sampler and the fit. Every control output is judged through both,
  // from the last reset to the last result beat.
  localparam int JOB_POSITIONS[2] = '{2, 3};

  initial read_cases();

  task automatic write_checked(logic [13:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error)
      report($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_checked(logic [13:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b0, address, '0, rdata, error);
    if (error || (rdata & mask) !== (expected & mask))
      report($sformatf("read of %h: pslverr %b, data %h, expected %h", address, error, rdata, expected));
  endtask

  task automatic load_templates(logic [23:0] codes);
    for (int kind = 0; kind < 4; kind++) begin
      int fine_code = int'(codes[6 * kind +: 3]);
      int coarse_code = int'(codes[6 * kind + 3 +: 3]);
      if (fine_code != CODE_UNUSED)
        for (int word = 0; word < 256; word++)
          write_checked(ADDR_FINE + 14'(4 * (kind * 256 + word)), template_word(fine_code, word));
      if (coarse_code != CODE_UNUSED)
        for (int index = 0; index < 64; index++)
          write_checked(ADDR_COARSE + 14'(4 * (kind * 64 + index)), template_word(coarse_code, 256 + index));
    end
  endtask

  // The bench drives 1 ns after a rising edge and samples at the falling edge, so that it never
  // races the design's flops. A beat offered with pix_ready high is taken on the next rising edge.
  task automatic stream_regions(job_t job);
    @(posedge clk);
    #(DRIVE_DELAY);
    for (int segment = job.first_segment; segment < job.first_segment + job.segments; segment++) begin
      if (!whole_region(segment))
        report($sformatf("segment %0d is not a whole region, which this check does not send", segment));
      for (int beat = 0; beat < BEATS; beat++) begin
        pix_valid = 1'b1;
        {pix_first, pix_last, pix_data} = region_beat(segment, beat);
        do @(negedge clk); while (pix_ready !== 1'b1);
        @(posedge clk);
        #(DRIVE_DELAY);
      end
    end
    pix_valid = 1'b0;
    pix_first = 1'b0;
    pix_last = 1'b0;
  endtask

  task automatic expect_beats(job_t job);
    for (int beat = 0; beat < job.slots + 2; beat++) begin
      int waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (res_valid !== 1'b1 && waited < 100000);
      if (res_valid !== 1'b1) begin
        report($sformatf("result beat %0d of %0d never came", beat, job.slots + 2));
        return;
      end
      if (res_data !== result_data(job, beat) || res_error !== job.beat_errors[beat])
        report($sformatf("result beat %0d: data %h error %b, expected %h error %b", beat, res_data, res_error,
                         result_data(job, beat), job.beat_errors[beat]));
      @(posedge clk);
    end
  endtask

  task automatic run_job(int position);
    job_t job = find_job(RUN_SCORE_MIN, position);
    write_t writes[$];
    phase = $sformatf("job %0d of the SCORE_MIN run", position);
    if (job.index < 0) begin
      report($sformatf("no such job in %sjobs.hex", CASES));
      return;
    end
    load_templates(job.codes);
    job_setup(job, writes);
    foreach (writes[index])
      write_checked(writes[index].address, writes[index].data);
    read_checked(ADDR_SCORE_MIN, 32'(job.score_min));
    write_checked(ADDR_CONTROL, 32'h1);
    fork
      stream_regions(job);
      expect_beats(job);
    join
    repeat (4) @(posedge clk);
    read_checked(ADDR_STATUS, DONE | (job.beat_errors != 0 ? FAILED : 0), BUSY | DONE | FAILED);
    write_checked(ADDR_STATUS, DONE | FAILED);
    $display("%s: %0d result beats, every control output known", phase, job.slots + 2);
  endtask

  // The run must start where it claims to, or the check proves nothing.
  initial begin
    string start;
    start = "unknown";
    void'($value$plusargs("start=%s", start));
    repeat (3) @(posedge clk);
    phase = {start, " start"};
    if (start == "unknown" && !$isunknown(controls))
      report("every control output is known before any reset");
    if (start == "random" && $isunknown(controls))
      report($sformatf("unknown before any reset in a two-state run:%s", names(controls)));
    pulse_resets(1'b1, 1'b1, "both resets after the start");
    run_checked(phase);
    pulse_resets(1'b1, 1'b0, "rst_n alone");
    run_checked(phase);
    fork
      apb_read(14'h000);
    join_none
    pulse_resets(1'b0, 1'b1, "presetn alone");
    run_checked(phase);
    fork
      offer_beats(4);
    join_none
    pulse_resets(1'b1, 1'b1, "both resets");
    run_checked(phase);
    read_checked(ADDR_SCORE_MIN, SCORE_MIN_RESET);
    foreach (JOB_POSITIONS[index])
      run_job(JOB_POSITIONS[index]);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $fatal(1, "XCHECK FAIL: the run did not end");
  end

endmodule
