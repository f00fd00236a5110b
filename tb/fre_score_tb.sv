// Testbench of the SCORE_MIN rules around the units' starts and the two resets.
module fre_score_tb;

  import fre_cases_pkg::*;

  // JOBS
  // Every slot that fails in the jobs of the SCORE_MIN run fails on its score alone, at the
  // job's own SCORE_MIN (model/gen_cases.py).
  localparam int PASS_THEN_FAIL = 3;       // positions in that run
  localparam int FAIL_BETWEEN = 4;

  localparam real PCLK_PERIOD = 20.0;
  localparam real RST_N_MIN_NS = 80.0;
  localparam real PRESETN_MIN_NS = 100.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int APB_TIMEOUT = 400;        // pclk cycles
  localparam int MAX_ERRORS = 10;

  // CLOCKS
  real clk_period = 7.142;                // ns; +period_ns overrides it
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic [63:0] pix_data = '0;
  logic pix_first = 1'b0, pix_last = 1'b0, pix_valid = 1'b0;
  logic res_ready = 1'b1;
  logic apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic mbist_start = 1'b0, scan_mode = 1'b0, scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire pix_ready, res_first, res_last, res_error, res_valid, apb_pready, apb_pslverr, apb_irq, mbist_done;
  wire [63:0] res_data;
  wire [31:0] apb_prdata;
  wire [6:0] mbist_fail;
  wire [7:0] scan_out;

  fre_top dut (.*);

  // VERDICT
  // The run stops at the tenth error, and its last line is BENCH PASS or BENCH FAIL.
  int errors = 0;
  string test_name = "";

  function automatic void end_run();
    $display("%s", errors == 0 ? "BENCH PASS" : $sformatf("BENCH FAIL: %0d errors in test %s", errors, test_name));
    $finish;
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, what);
    if (errors == MAX_ERRORS)
      end_run();
  endfunction

  function automatic void check(bit ok, string what);
    if (!ok)
      fail(what);
  endfunction

  function automatic void check_value(logic [63:0] seen, logic [63:0] expected, string what);
    check(seen === expected, $sformatf("%s: seen %h, expected %h", what, seen, expected));
  endfunction

  // CASE DATA
  initial read_cases();

  function automatic job_t read_job(int position);
    job_t job = find_job(RUN_SCORE_MIN, position);
    check(job.index >= 0, $sformatf("no job %0d of run %0d in %sjobs.hex", position, RUN_SCORE_MIN, CASES));
    check(!$isunknown(job.score_min), $sformatf("no SCORE_MIN for job %0d in %sscore_min.hex", job.index, CASES));
    check(!$isunknown(job.score_failures), $sformatf("no SCORE_FAILED for job %0d in %sscore_failed.hex", job.index, CASES));
    return job;
  endfunction

  // PIXEL SOURCE
  // Whole regions back to back, with no gaps.
  int queued_regions[$];                   // segment numbers
  int segment = -1;
  int beat_number = 0;
  longint beats_taken = 0;

  function automatic void queue_regions(job_t job);
    for (int number = job.first_segment; number < job.first_segment + job.segments; number++) begin
      check(whole_region(number), $sformatf("segment %0d is not a whole region, which this bench does not send", number));
      queued_regions.push_back(number);
    end
  endfunction

  always @(posedge clk) begin
    if (pix_valid && pix_ready) begin
      beats_taken++;
      beat_number++;
      if (beat_number == BEATS)
        segment = -1;
    end
    if (!pix_valid || pix_ready) begin
      if (segment < 0 && queued_regions.size() > 0) begin
        segment = queued_regions.pop_front();
        beat_number = 0;
      end
      pix_valid <= segment >= 0;
      if (segment >= 0)
        {pix_first, pix_last, pix_data} <= region_beat(segment, beat_number);
    end
  end

  // RESULT CHECKER
  typedef struct packed {
    logic [63:0] data;
    logic error;
    logic first;
    logic last;
    logic fiducial;
  } beat_t;

  beat_t expected_beats[$];

  function automatic void expect_results(job_t job);
    for (int beat = 0; beat < job.slots + 2; beat++)
      expected_beats.push_back('{data: result_data(job, beat), error: job.beat_errors[beat],
                                 first: beat == 0, last: beat == job.slots + 1, fiducial: beat < job.slots});
  endfunction

  always @(posedge clk)
    if (rst_n && res_valid && res_ready) begin
      beat_t expected;
      if (expected_beats.size() == 0) begin
        fail($sformatf("result beat %h (error %b) with none expected", res_data, res_error));
      end else begin
        expected = expected_beats.pop_front();
        check_value(res_data, expected.data, "result data");
        check_value(64'(res_error), 64'(expected.error), "result error");
        check_value(64'(res_first), 64'(expected.first), "result first");
        check_value(64'(res_last), 64'(expected.last), "result last");
        if (expected.fiducial)
          close_slot(expected.error);
      end
    end

  // EDGE SAMPLER AND FIT STARTS
  // tb/fre_score_probes.sv reports each start request of the edge sampler and of the fit's
  // circle program, and each point that the fit takes. A start must come while the beat at the
  // head of the expected results is a passing fiducial, and a failed one sees none of them.
  localparam int EDGE = 0;
  localparam int FIT = 1;

  string unit_names[2] = '{"edge sampler", "fit"};
  int unit_probes[2] = '{0, 0};
  int unit_starts[2] = '{0, 0};
  int slot_points = 0;
  int slots_closed = 0;
  int passing_slots_started = 0;
  int failed_slots_idle = 0;
  bit watch_units = 0;  // the other tests must also run where the probes are not bound

  function automatic void register_unit(int unit);
    unit_probes[unit]++;
  endfunction

  function automatic void unit_started(int unit);
    if (!rst_n)
      return;
    unit_starts[unit]++;
    if (expected_beats.size() == 0 || !expected_beats[0].fiducial)
      fail($sformatf("%s started with no fiducial beat due", unit_names[unit]));
    else if (expected_beats[0].error)
      fail($sformatf("%s started for slot %0d, which fails on its score", unit_names[unit], slots_closed));
  endfunction

  function automatic void point_taken();
    if (rst_n)
      slot_points++;
  endfunction

  function automatic void close_slot(bit failed);
    string what = $sformatf("slot %0d, %s", slots_closed, failed ? "failed on its score" : "passing");
    if (!watch_units) begin
      slots_closed++;
      return;
    end
    if (failed) begin
      check(unit_starts[EDGE] == 0 && unit_starts[FIT] == 0 && slot_points == 0,
            $sformatf("%s: %0d edge sampler starts, %0d fit starts, %0d points", what, unit_starts[EDGE], unit_starts[FIT], slot_points));
      failed_slots_idle++;
    end else begin
      check(unit_starts[EDGE] == 1 && unit_starts[FIT] == 1 && slot_points >= 3,
            $sformatf("%s: %0d edge sampler starts, %0d fit starts, %0d points", what, unit_starts[EDGE], unit_starts[FIT], slot_points));
      passing_slots_started++;
    end
    unit_starts = '{0, 0};
    slot_points = 0;
    slots_closed++;
  endfunction

  // APB MASTER
  // Drives 1 ns after a pclk edge and samples at the falling edge. An access cut by presetn is
  // dropped, as the bus itself resets.
  longint apb_transfers = 0;

  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    {rdata, error, done} = '0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    if (!presetn)
      return;
    {apb_psel, apb_pwrite, apb_paddr, apb_pwdata} = {1'b1, write, address, write ? wdata : 32'h0};
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    for (int waited = 0; waited < APB_TIMEOUT && !done; waited++) begin
      @(negedge pclk);
      if (!presetn)
        break;
      if (apb_pready === 1'b1) begin
        check(!$isunknown(apb_pslverr) && (write || !$isunknown(apb_prdata)),
              $sformatf("access to %h completed with pslverr %b, prdata %h", address, apb_pslverr, apb_prdata));
        {rdata, error, done} = {apb_prdata, apb_pslverr, 1'b1};
        apb_transfers++;
        @(posedge pclk);
        #(DRIVE_DELAY);
      end
    end
    check(done || !presetn, $sformatf("APB access to %h timed out", address));
    {apb_psel, apb_penable} = 2'b00;
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b1, address, data, rdata, error, done);
    check(done && !error, $sformatf("write of %h to %h: done %b, pslverr %b", data, address, done, error));
  endtask

  task automatic expect_register(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    bit done;
    apb_transfer(1'b0, address, '0, data, error, done);
    check(done && !error, $sformatf("%s: read of %h gave done %b, pslverr %b", what, address, done, error));
    check_value(64'(data), 64'(expected), $sformatf("%s (read of %h)", what, address));
  endtask

  // The first access that the core answers after rst_n must already read the reset value.
  task automatic expect_first_answer(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    bit done;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_transfer(1'b0, address, '0, data, error, done);
      if (done && !error) begin
        check_value(64'(data), 64'(expected), $sformatf("%s: first read of %h that the core answered", what, address));
        return;
      end
    end
    fail($sformatf("%s: APB still answers PSLVERR long after the reset", what));
  endtask

  // JOBS
  int loaded_codes[4] = '{-1, -1, -1, -1};

  task automatic load_templates(job_t job);
    for (int kind = 0; kind < 4; kind++) begin
      int fine_code = int'(job.codes[6 * kind +: 3]);
      int coarse_code = int'(job.codes[6 * kind + 3 +: 3]);
      if (loaded_codes[kind] == int'(job.codes[6 * kind +: 6]))
        continue;
      if (fine_code != CODE_UNUSED)
        for (int word = 0; word < 256; word++)
          write_register(ADDR_FINE + 14'(4 * (kind * 256 + word)), template_word(fine_code, word));
      if (coarse_code != CODE_UNUSED)
        for (int index = 0; index < 64; index++)
          write_register(ADDR_COARSE + 14'(4 * (kind * 64 + index)), template_word(coarse_code, 256 + index));
      loaded_codes[kind] = int'(job.codes[6 * kind +: 6]);
    end
  endtask

  task automatic configure_job(job_t job);
    write_t writes[$];
    load_templates(job);
    job_setup(job, writes);
    foreach (writes[index])
      write_register(writes[index].address, writes[index].data);
  endtask

  task automatic start_job(job_t job);
    queue_regions(job);
    expect_results(job);
    write_register(ADDR_CONTROL, 32'h1);
  endtask

  task automatic wait_results(string what);
    longint limit = cycle + 300000;
    while (expected_beats.size() > 0 && cycle < limit)
      @(posedge clk);
    check(expected_beats.size() == 0, $sformatf("%s: %0d result beats still missing", what, expected_beats.size()));
    expected_beats.delete();
    repeat (4) @(posedge clk);
  endtask

  task automatic finish_job(job_t job, string what);
    wait_results(what);
    expect_register(ADDR_STATUS, DONE | (job.beat_errors != 0 ? FAILED : 0) | (job.score_failures != 0 ? SCORE_FAILED : 0),
                    {"STATUS after ", what});
    write_register(ADDR_STATUS, DONE | FAILED | SCORE_FAILED);
    $display("%s: %0d result beats checked", what, job.slots + 2);
  endtask

  task automatic run_job(int position, string what);
    job_t job = read_job(position);
    configure_job(job);
    start_job(job);
    finish_job(job, what);
  endtask

  // RESETS
  // Asserted away from both clock edges, for exactly their minimum length.
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    presetn = 1'b1;
  endtask

  // UNITS IDLE AFTER A SCORE FAILURE
  task automatic test_idle_units();
    watch_units = 1;
    foreach (unit_probes[unit])
      check(unit_probes[unit] == 1, $sformatf("%0d probes found at the %s", unit_probes[unit], unit_names[unit]));
    run_job(PASS_THEN_FAIL, "job with its last slot failed on its score");
    run_job(FAIL_BETWEEN, "job with its middle slot failed on its score");
    check(passing_slots_started >= 3 && failed_slots_idle >= 2,
          $sformatf("%0d passing slots and %0d failed slots seen, too few to judge", passing_slots_started, failed_slots_idle));
    $display("units started in %0d passing slots and stayed idle in %0d failed ones", passing_slots_started, failed_slots_idle);
  endtask

  // PRESETN IN A JOB
  // The job's middle slot fails at its own SCORE_MIN and passes at the reset value, so a
  // threshold that presetn reset would change its beat. Each pulse cuts a read of SCORE_MIN
  // at a random point, and the next read must return the job's value.
  localparam int PULSE_SPACING = 2500;     // clk cycles between pulses, on average

  task automatic test_presetn_job();
    job_t job = read_job(FAIL_BETWEEN);
    int pulses = 0;
    check(32'(job.score_min) != SCORE_MIN_RESET, "the job of the presetn test holds the reset SCORE_MIN");
    configure_job(job);
    start_job(job);
    while (expected_beats.size() > 0) begin
      logic [31:0] rdata;
      logic [31:0] status;
      bit error;
      bit done;
      repeat ($urandom_range(2 * PULSE_SPACING, 1)) @(posedge clk);
      fork
        apb_transfer(1'b0, ADDR_SCORE_MIN, '0, rdata, error, done);
        begin
          #($urandom_range(1280, 0) * 0.125 + 0.3);
          pulse_apb_reset();
        end
      join
      if (done && !error)
        check_value(64'(rdata), 64'(job.score_min), "SCORE_MIN read cut by presetn, answered OKAY");
      expect_register(ADDR_SCORE_MIN, 32'(job.score_min), $sformatf("SCORE_MIN after presetn pulse %0d in the job", pulses));
      apb_transfer(1'b0, ADDR_STATUS, '0, status, error, done);
      check(done && !error, "STATUS read after presetn in a job");
      if (expected_beats.size() > 0)
        check((status & BUSY) != 0, $sformatf("STATUS %h after presetn pulse %0d, with the job still running", status, pulses));
      pulses++;
    end
    finish_job(job, "job with presetn pulsed in it");
    $display("presetn pulsed %0d times in the job", pulses);
    check(pulses >= 10, $sformatf("only %0d presetn pulses in the job", pulses));
  endtask

  // RST_N CUTTING A SCORE_MIN WRITE
  // rst_n falls at points 0.9 ns apart, from PSEL to three clk cycles past the end of the write,
  // so that it meets every clk cycle of the access at several phases of both clocks. The
  // written value differs from the reset value in every bit, so a write that half took effect
  // shows. A write that the core performed is undone by the reset, and one that reaches the
  // core after it is refused, so the register always reads its reset value.
  localparam real CUT_STEP_NS = 0.9;
  localparam logic [31:0] CUT_VALUE = 32'h0000_7FFF;
  localparam logic [31:0] KEPT_VALUE = 32'h0000_1357;

  task automatic measure_write(output int length);
    longint begun;
    fork
      write_register(ADDR_SCORE_MIN, KEPT_VALUE);
      begin
        @(posedge apb_psel);
        begun = cycle;
        @(negedge apb_psel);
        length = int'(cycle - begun);
      end
    join
  endtask

  task automatic test_cut_write();
    int length;
    int points;
    int okay = 0;
    int refused = 0;
    measure_write(length);
    points = int'((length + 3) * clk_period / CUT_STEP_NS);
    for (int point = 0; point < points; point++) begin
      real delay = 0.3 + point * CUT_STEP_NS;
      string what = $sformatf("rst_n %0.1f ns into a SCORE_MIN write", delay);
      logic [31:0] rdata;
      bit error;
      bit done;
      write_register(ADDR_SCORE_MIN, KEPT_VALUE);
      fork
        apb_transfer(1'b1, ADDR_SCORE_MIN, CUT_VALUE, rdata, error, done);
        begin
          @(posedge apb_psel);
          #(delay);
          pulse_core_reset();
        end
      join
      check(done, {what, ": the write never completed"});
      if (error)
        refused++;
      else
        okay++;
      expect_first_answer(ADDR_SCORE_MIN, SCORE_MIN_RESET, what);
      expect_register(ADDR_SCORE_MIN, SCORE_MIN_RESET, {what, ": second read"});
      write_register(ADDR_SCORE_MIN, KEPT_VALUE ^ 32'(point));
      expect_register(ADDR_SCORE_MIN, KEPT_VALUE ^ 32'(point), {what, ": written again"});
    end
    $display("rst_n cut a SCORE_MIN write at %0d points over a %0d-cycle access: %0d OKAY, %0d PSLVERR",
             points, length, okay, refused);
    check(okay > 0 && refused > 0, "the sweep of rst_n saw only one kind of answer");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the sweep");
    run_job(PASS_THEN_FAIL, "job after the sweep");
  endtask

  // WATCHDOG
  longint progress_cycle = 0;
  longint progress_count = 0;

  always @(posedge clk) begin
    if (beats_taken + apb_transfers != progress_count) begin
      progress_count = beats_taken + apb_transfers;
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > 100000) begin
      fail("watchdog: no pixel or APB transfer in 100000 cycles");
      end_run();
    end
    if ($realtime > 8.0e6) begin
      fail("watchdog: 8 ms of simulated time");
      end_run();
    end
  end

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    expect_first_answer(ADDR_ID, ID_VALUE, "power-on reset");
    expect_register(ADDR_SCORE_MIN, SCORE_MIN_RESET, "SCORE_MIN after power-on reset");

    case (test_name)
      "idle_units": test_idle_units();
      "presetn_job": test_presetn_job();
      "cut_write": test_cut_write();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (100) @(posedge clk);
    check(expected_beats.size() == 0, "result beats outstanding at the end");
    end_run();
  end

endmodule
