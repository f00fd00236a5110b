module fre_tb;

  // RUN CODES AND CASE FILES
  // These follow model/gen_cases.py, which writes tests/cases/.
  localparam string CASES = "tests/cases/";
  localparam int RUN_WORKLOAD = 1;
  localparam int RUN_BOARDS = 2;
  localparam int RUN_STALLS = 3;
  localparam int RUN_APB = 4;
  localparam int RUN_RESETS = 5;
  localparam int RUN_FRAMING = 6;
  localparam int RUN_DEGENERATE = 7;
  localparam int RUN_MBIST = 8;
  localparam int RUN_LIMITS = 9;
  localparam int RUN_SCORE_MIN = 10;
  localparam int RUN_SCORE_FAILED = 11;
  localparam int RUN_ENDS = 12;            // model/gen_ends.py, in tests/cases/ends.hex

  localparam int BEATS = 2048;
  localparam int JOB_WORDS = 12;
  localparam int MAX_REGIONS = 24;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_JOBS = 64;
  localparam int TEMPLATE_WORDS = 320;     // 256 fine words, then 64 coarse coefficients
  localparam int CODE_ZERO = 4;
  localparam int CODE_UNUSED = 7;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CONTROL = 14'h004;
  localparam logic [13:0] ADDR_STATUS = 14'h008;
  localparam logic [13:0] ADDR_JOB = 14'h00C;
  localparam logic [13:0] ADDR_EDGE_MIN = 14'h010;
  localparam logic [13:0] ADDR_SCORE_MIN = 14'h014;
  localparam logic [13:0] ADDR_ORIGIN = 14'h020;
  localparam logic [13:0] ADDR_NOMINAL_X = 14'h024;
  localparam logic [13:0] ADDR_NOMINAL_Y = 14'h028;
  localparam logic [13:0] ADDR_COARSE = 14'h1000;
  localparam logic [13:0] ADDR_FINE = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4652_4531;
  localparam logic [31:0] EDGE_MIN_RESET = 32'h0000_0200;
  localparam logic [31:0] SCORE_MIN_RESET = 32'h0000_8000;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] FAILED = 32'h4;
  localparam logic [31:0] MBIST_BUSY = 32'h8;
  localparam logic [31:0] SCORE_FAILED = 32'h10;

  localparam real PCLK_PERIOD = 20.0;
  localparam real RST_N_MIN_NS = 80.0;
  localparam real PRESETN_MIN_NS = 100.0;
  localparam int APB_TIMEOUT = 400;        // pclk cycles
  localparam int REGION_BUDGET = 17800;    // plan's cycles from first beat to fiducial beat, target 20,000
  localparam int MAX_ERRORS = 10;

  // CLOCKS AND RESETS
  real clk_period = 8.333;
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
  logic pix_first = 1'b0;
  logic pix_last = 1'b0;
  logic pix_valid = 1'b0;
  wire pix_ready;
  wire [63:0] res_data;
  wire res_first;
  wire res_last;
  wire res_error;
  wire res_valid;
  logic res_ready = 1'b0;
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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VERDICT
  // Ports are judged once the power-on reset is over. A flop whose random start already matches
  // its reset sees no reset edge and clears only on its first clock, so a random start can leave
  // an output high for that first cycle of the reset.
  int errors = 0;
  bit stopped = 1'b0;
  bit judging = 1'b0;
  string test_name = "";

  function automatic void stop_bench();
    if (stopped)
      return;
    stopped = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string what);
    if (stopped)
      return;
    errors++;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, what);
    if (errors >= MAX_ERRORS)
      stop_bench();
  endfunction

  function automatic void check(bit ok, string what);
    if (!ok)
      fail(what);
  endfunction

  function automatic void check_value(logic [63:0] seen, logic [63:0] expected, string what);
    if (seen !== expected)
      fail($sformatf("%s: seen %h, expected %h", what, seen, expected));
  endfunction

  // CASE DATA
  logic [63:0] region_words [MAX_REGIONS * BEATS];
  logic [31:0] template_words [4 * TEMPLATE_WORDS];
  logic [63:0] segment_words [MAX_SEGMENTS];
  logic [63:0] job_words [MAX_JOBS * JOB_WORDS];
  int score_min_words [MAX_JOBS];          // one threshold a job, in job order
  int score_failed_words [MAX_JOBS];       // slots that fail on their score, a mask a job

  // TILED CASE
  // Templates, region, fiducial beat and boards of tests/mutants/gen_draws.py. The region stands
  // in the pixel queue as segment TILED with the board mark, and as TILED_NEXT without it.
  localparam string TILED_CASE = "tests/mutants/tiled.hex";
  localparam int TILED_REGION = TEMPLATE_WORDS;
  localparam int TILED_RESULT = TILED_REGION + BEATS;
  localparam int TILED_BOARDS = TILED_RESULT + 1;
  localparam int BOARD_WORDS = 16;         // slots, four origins, four nominals, six beats, spare
  localparam int BOARDS = 3;
  localparam int TILED = MAX_SEGMENTS;
  localparam int TILED_NEXT = MAX_SEGMENTS + 1;

  logic [63:0] tiled_words [TILED_BOARDS + BOARDS * BOARD_WORDS];

  // INGEST END CASES
  // ends.hex holds a header with the first job and segment and their counts, then for each job
  // its twelve words and a word of SCORE_MIN, SCORE_FAILED and its closing beat, then the
  // segments. They go behind the cases of gen_cases.py, into places that must be free.
  localparam int ENDS_JOBS = 8;
  localparam int ENDS_SEGMENTS = 32;

  logic [63:0] ends_words [1 + ENDS_JOBS * (JOB_WORDS + 1) + ENDS_SEGMENTS];
  int closing_segments [MAX_JOBS];
  int closing_beats [MAX_JOBS];

  function automatic void place_ends_case();
    logic [63:0] header = ends_words[0];
    int first_job = int'(header[63:48]);
    int jobs = int'(header[47:32]);
    int first_segment = int'(header[31:16]);
    int segments = int'(header[15:0]);
    int at = 1;
    if (jobs == 0 || jobs > ENDS_JOBS || segments > ENDS_SEGMENTS
        || first_job + jobs > MAX_JOBS || first_segment + segments > MAX_SEGMENTS) begin
      fail($sformatf("%sends.hex not read, or its header %h does not fit", CASES, header));
      return;
    end
    for (int job = first_job; job < first_job + jobs; job++) begin
      if (job_words[job * JOB_WORDS] != 0)
        fail($sformatf("job %0d of %sends.hex is taken in jobs.hex", job, CASES));
      for (int index = 0; index < JOB_WORDS; index++)
        job_words[job * JOB_WORDS + index] = ends_words[at++];
      score_min_words[job] = int'(ends_words[at][15:0]);
      score_failed_words[job] = int'(ends_words[at][19:16]);
      closing_segments[job] = int'(ends_words[at][47:32]);
      closing_beats[job] = int'(ends_words[at][59:48]);
      at++;
    end
    for (int segment = first_segment; segment < first_segment + segments; segment++) begin
      if (segment_words[segment] != 0)
        fail($sformatf("segment %0d of %sends.hex is taken in segments.hex", segment, CASES));
      segment_words[segment] = ends_words[at++];
    end
  endfunction

  initial begin
    foreach (segment_words[index]) segment_words[index] = '0;
    foreach (job_words[index]) job_words[index] = '0;
    foreach (score_min_words[index]) score_min_words[index] = -1;
    foreach (score_failed_words[index]) score_failed_words[index] = -1;
    foreach (ends_words[index]) ends_words[index] = '0;
    $readmemh({CASES, "regions.hex"}, region_words);
    $readmemh({CASES, "templates.hex"}, template_words);
    $readmemh({CASES, "segments.hex"}, segment_words);
    $readmemh({CASES, "jobs.hex"}, job_words);
    $readmemh({CASES, "score_min.hex"}, score_min_words);
    $readmemh({CASES, "score_failed.hex"}, score_failed_words);
    $readmemh({CASES, "ends.hex"}, ends_words);
    $readmemh(TILED_CASE, tiled_words);
    place_ends_case();
  end

  function automatic logic [63:0] job_word(int job, int index);
    return job_words[job * JOB_WORDS + index];
  endfunction

  function automatic int job_slots(int job);
    return int'(job_word(job, 0)[23:16]);
  endfunction

  function automatic int first_segment(int job);
    return int'(job_word(job, 1)[15:0]);
  endfunction

  function automatic int segment_count(int job);
    return int'(job_word(job, 1)[31:16]);
  endfunction

  function automatic int template_code(int job, int kind, bit coarse);
    logic [63:0] word = job_word(job, 1);
    return int'(word[32 + 6 * kind + 3 * coarse +: 3]);
  endfunction

  function automatic bit beat_error(int job, int beat);
    return job_word(job, 1)[56 + beat];
  endfunction

  function automatic bit job_fails(int job);
    return |job_word(job, 1)[63:56];
  endfunction

  function automatic logic [31:0] job_score_min(int job);
    check(score_min_words[job] >= 0 && score_min_words[job] <= 32'hFFFF,
          $sformatf("no SCORE_MIN for job %0d in %sscore_min.hex", job, CASES));
    return 32'(score_min_words[job]) & 32'h0000_FFFF;
  endfunction

  function automatic bit job_score_failed(int job);
    check(score_failed_words[job] >= 0 && score_failed_words[job] <= 4'hF,
          $sformatf("no SCORE_FAILED for job %0d in %sscore_failed.hex", job, CASES));
    return score_failed_words[job] > 0;
  endfunction

  function automatic int find_job(int run, int position);
    for (int job = 0; job < MAX_JOBS; job++)
      if (job_word(job, 0)[7:0] == 8'(run) && job_word(job, 0)[15:8] == 8'(position))
        return job;
    fail($sformatf("no job %0d of run %0d in %sjobs.hex", position, run, CASES));
    return 0;
  endfunction

  function automatic int jobs_in_run(int run);
    int count = 0;
    for (int job = 0; job < MAX_JOBS; job++)
      if (job_word(job, 0)[7:0] == 8'(run))
        count++;
    return count;
  endfunction

  // PIXEL SOURCE
  // Queued segments are offered back to back. A beat stays on the port until it is taken.
  int pending_segments[$];
  int current_segment = -1;
  int current_beat = 0;
  int gap_percent = 0;
  longint beats_taken = 0;
  longint region_start_cycle [MAX_SEGMENTS + 2];
  longint region_begun = 0;
  bit region_slowed = 1'b1;                // a source gap or a held result since beat 0
  bit last_beat_held = 1'b0;               // the last beat of a region waits for its release

  function automatic int segment_beats(int segment);
    if (segment >= MAX_SEGMENTS)
      return BEATS;
    return int'(segment_words[segment][27:16]);
  endfunction

  function automatic logic [65:0] segment_beat(int segment, int beat);
    logic [63:0] word = segment_words[segment];
    logic [63:0] data;
    logic first;
    logic last;
    if (segment >= MAX_SEGMENTS) begin
      data = tiled_words[TILED_REGION + beat];
      first = beat == 0;
      last = (beat == 0 && segment == TILED) || beat == BEATS - 1;
    end else if (word[7:0] == 8'd1) begin
      data = {$urandom, $urandom};
      case (word[15:8])
        8'd0: begin first = 1'b0; last = 1'($urandom); end
        8'd1: begin first = 1'($urandom); last = first ? 1'b0 : 1'($urandom); end
        default: begin first = 1'b1; last = 1'b0; end
      endcase
    end else begin
      data = region_words[int'(word[15:8]) * BEATS + beat];
      first = beat == 0;
      last = (beat == 0 && word[28]) || (beat == BEATS - 1 && !word[29]) || (word[41:30] != 0 && beat == int'(word[41:30]));
    end
    return {first, last, data};
  endfunction

  function automatic bit is_region(int segment);
    return segment >= MAX_SEGMENTS || segment_words[segment][7:0] == 8'd0;
  endfunction

  function automatic bit beat_held(int segment, int beat);
    return last_beat_held && is_region(segment) && beat == segment_beats(segment) - 1;
  endfunction

  // INGEST CLOSED
  // After the beat that ends an ingest is taken, pix_ready stays low and no beat is taken until
  // START of the next job is written. A test names that beat, or closes the ingest itself.
  int closing_segment = -1;
  int closing_beat = 0;
  bit ingest_closed = 1'b0;
  longint closed_cycle = 0;

  always @(posedge clk) begin
    logic [65:0] beat;
    if (judging && ingest_closed) begin
      check(!pix_ready, $sformatf("pix_ready high %0d cycles after the ingest ended", cycle - closed_cycle));
      if (pix_valid && pix_ready)
        fail($sformatf("beat %0d of segment %0d taken %0d cycles after the ingest ended", current_beat, current_segment,
                       cycle - closed_cycle));
    end
    if (pix_valid && pix_ready) begin
      beats_taken++;
      if (current_beat == 0 && is_region(current_segment)) begin
        region_start_cycle[current_segment] = cycle;
        region_begun = cycle;
        region_slowed = 1'b0;
      end
      // a region whose beat 0 ends an ingest waits in the input buffer for the next job
      if (current_segment == closing_segment && current_beat == closing_beat) begin
        closing_segment = -1;
        ingest_closed = 1'b1;
        closed_cycle = cycle;
        if (current_beat == 0)
          region_slowed = 1'b1;
      end
      current_beat++;
      if (current_beat == segment_beats(current_segment))
        current_segment = -1;
    end
    if (!pix_valid || pix_ready) begin
      if (current_segment < 0 && pending_segments.size() > 0) begin
        current_segment = pending_segments.pop_front();
        current_beat = 0;
      end
      if (current_segment >= 0 && !beat_held(current_segment, current_beat) &&
          int'($urandom_range(99, 0)) >= gap_percent) begin
        beat = segment_beat(current_segment, current_beat);
        pix_valid <= 1'b1;
        pix_data <= beat[63:0];
        pix_last <= beat[64];
        pix_first <= beat[65];
      end else begin
        if (current_segment >= 0)
          region_slowed = 1'b1;
        pix_valid <= 1'b0;
        pix_data <= {$urandom, $urandom};
        pix_last <= 1'($urandom);
        pix_first <= 1'($urandom);
      end
    end
  end

  function automatic void queue_segments(int job);
    for (int segment = first_segment(job); segment < first_segment(job) + segment_count(job); segment++)
      pending_segments.push_back(segment);
  endfunction

  function automatic void drop_segments();
    pending_segments.delete();
  endfunction

  // RESULT SINK AND CHECKER
  typedef struct packed {
    logic [63:0] data;
    logic error;
    logic first;
    logic last;
    logic fiducial;                        // set in expected beats only
  } result_beat_t;

  result_beat_t expected_beats[$];
  longint result_cycles[$];
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit job_active = 1'b0;
  longint results_taken = 0;
  bit result_stalled = 1'b0;
  bit result_valid_before = 1'b0;
  result_beat_t stalled_beat;
  longint slowest_region = 0;

  // CORE RESET EDGES
  // The core reset reaches the north-edge ports at clk edges, so pix_ready and the result port
  // clear on the third rising clk edge after rst_n falls and keep to their own rules until then.
  // An edge in the time step of the fall counts as the first, and the first stage may then take
  // the fall one edge late, so the ports may clear on the fourth. Beats still expected are
  // dropped once the port has cleared, and a beat taken before that is checked as any other.
  localparam int PORT_CLEAR_EDGE = 3;

  int core_resets = 0;
  int reset_edges = 0;                     // rising clk edges since rst_n fell, as the checker counts them
  bit reset_on_edge = 1'b0;
  bit port_cleared = 1'b1;
  realtime reset_fell_at = -1.0;
  realtime checked_edge_at = -1.0;

  always @(negedge rst_n) begin
    core_resets++;
    reset_fell_at = $realtime;
    reset_on_edge = $realtime == checked_edge_at;
    reset_edges = int'(reset_on_edge);
    port_cleared = 1'b0;
  end

  always @(posedge clk) begin
    result_beat_t seen;
    result_beat_t expected;
    longint span;
    bit clear_seen;
    bit clearing;
    seen = '{data: res_data, error: res_error, first: res_first, last: res_last, fiducial: 1'b0};
    if ($realtime == reset_fell_at && reset_edges == 0)
      reset_on_edge = 1'b1;
    if (res_valid && !res_ready)
      region_slowed = 1'b1;

    // transfers, except those of the start state before the power-on reset has cleared the port
    if (res_valid && res_ready && (judging || port_cleared)) begin
      results_taken++;
      result_cycles.push_back(cycle);
      if (expected_beats.size() == 0) begin
        fail($sformatf("result beat %h (error %b first %b last %b) with none expected", res_data, res_error, res_first, res_last));
      end else begin
        expected = expected_beats.pop_front();
        check_value(seen.data, expected.data, "result data");
        check_value(64'(seen.error), 64'(expected.error), "result error");
        check_value(64'(seen.first), 64'(expected.first), "result first");
        check_value(64'(seen.last), 64'(expected.last), "result last");

        // region latency at full rate
        if (expected.fiducial && !expected.error && !region_slowed) begin
          span = cycle - region_begun;
          check(span <= REGION_BUDGET, $sformatf("region took %0d cycles, budget %0d", span, REGION_BUDGET));
          if (span > slowest_region)
            slowest_region = span;
        end
      end
    end

    // the edge at which the core reset clears the ports; seen here are the values that it left
    clear_seen = !res_valid && !pix_ready && seen == '0;
    clearing = !port_cleared && reset_edges >= PORT_CLEAR_EDGE
               && (clear_seen || reset_edges == PORT_CLEAR_EDGE + int'(reset_on_edge));
    if (clearing) begin
      if (judging) begin
        check(!pix_ready, $sformatf("pix_ready high after clk edge %0d of the core reset", reset_edges));
        check(!res_valid, $sformatf("res_valid high after clk edge %0d of the core reset", reset_edges));
        check(seen == '0, $sformatf("result port %h after clk edge %0d of the core reset, expected 0", seen, reset_edges));
      end
      port_cleared = 1'b1;
      expected_beats.delete();
    end

    // a stalled beat holds until taken
    if (judging && result_stalled && !clearing) begin
      check(res_valid, "res_valid withdrawn before res_ready");
      check(seen == stalled_beat, $sformatf("result beat changed while stalled: %h, was %h", seen, stalled_beat));
    end
    // an idle result port holds its last beat, so it does not toggle the wide north-edge bus
    if (judging && !res_valid && !result_valid_before && !clearing)
      check(seen == stalled_beat, $sformatf("result port changed while idle: %h, was %h", seen, stalled_beat));
    result_stalled = res_valid && !res_ready;
    result_valid_before = res_valid;
    stalled_beat = seen;

    // reset and idle ports
    if (judging && port_cleared && !rst_n) begin
      check(!res_valid, "res_valid high in core reset");
      check(!pix_ready, "pix_ready high in core reset");
    end else if (judging && port_cleared && !job_active) begin
      check(!pix_ready, "pix_ready high with no job started");
    end
    if (reset_edges <= PORT_CLEAR_EDGE + 1)
      reset_edges++;
    checked_edge_at = $realtime;

    if (!ready_hold)
      res_ready <= int'($urandom_range(99, 0)) < ready_percent;
  end

  // NORTH-EDGE OUTPUTS
  // Each changes only in the time step of a rising clk edge, a reset included. The settling at
  // time 0 comes before the first edge and is not judged.
  realtime clk_edge_at = -1.0;

  always @(posedge clk) clk_edge_at = $realtime;

  function automatic void north_edge_moved(string name);
    if (clk_edge_at >= 0.0 && $realtime != clk_edge_at)
      fail($sformatf("%s changed at %0.3f ns, away from a rising clk edge (last at %0.3f ns)", name, $realtime, clk_edge_at));
  endfunction

  always @(pix_ready) north_edge_moved("pix_ready");
  always @(res_valid) north_edge_moved("res_valid");
  always @(res_data) north_edge_moved("res_data");
  always @(res_first) north_edge_moved("res_first");
  always @(res_last) north_edge_moved("res_last");
  always @(res_error) north_edge_moved("res_error");

  // APB MASTER
  // Bench processes drive 1 ns after a clock edge and sample at the falling edge, so that
  // they never race the design's own flops at the rising edge.
  localparam real DRIVE_DELAY = 1.0;
  longint apb_transfers = 0;

  // APB READ DATA
  // apb_prdata changes to a value only on the edge that raises apb_pready, and is zero with
  // PSLVERR. The bridge holds it at least one pclk cycle after apb_pready and then clears it.
  // Held presetn clears it too, so a read cut by the reset never shows its data afterwards.
  bit apb_cut = 1'b0;                      // presetn fell since the last sample
  bit apb_completed = 1'b0;                // apb_pready at the last sample
  int apb_reset_edges = 0;
  logic [31:0] apb_last_data = '0;

  always @(negedge presetn) apb_cut = 1'b1;

  always @(posedge pclk) apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;

  always @(negedge pclk) begin
    if (judging) begin
      if (apb_pready) begin
        if (apb_pslverr)
          check_value(64'(apb_prdata), 64'h0, "apb_prdata with PSLVERR");
        apb_last_data = apb_prdata;
      end else if (!presetn && apb_reset_edges > 0) begin
        check_value(64'(apb_prdata), 64'h0, "apb_prdata while presetn is low");
      end else if (!apb_cut && apb_completed) begin
        check_value(64'(apb_prdata), 64'(apb_last_data), "apb_prdata in the cycle after apb_pready");
      end else if (!apb_cut) begin
        check(apb_prdata == '0 || apb_prdata == apb_last_data,
              $sformatf("apb_prdata %h between accesses, last completion %h", apb_prdata, apb_last_data));
      end
    end
    apb_cut = 1'b0;
    apb_completed = apb_pready;
  end

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 14'($urandom);
    apb_pwdata = $urandom;
  endtask

  // An access that presetn cuts is dropped by the master, as the bus itself resets.
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    int waited = 0;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    if (!presetn)
      return;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge pclk);
    #(DRIVE_DELAY);
    if (presetn) begin
      apb_penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (!presetn)
          break;
        if (apb_pready) begin
          done = 1'b1;
          rdata = apb_prdata;
          error = apb_pslverr;
          apb_transfers++;
          @(posedge pclk);
          #(DRIVE_DELAY);
          break;
        end
        if (++waited > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h timed out", address));
          break;
        end
      end
    end
    apb_idle();
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b1, address, data, rdata, error, done);
    check(done && !error, $sformatf("write of %h to %h: done %b, pslverr %b", data, address, done, error));
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(1'b0, address, '0, data, error, done);
    check(done && !error, $sformatf("read of %h: done %b, pslverr %b", address, done, error));
  endtask

  task automatic expect_register(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    check_value(64'(data), 64'(expected), $sformatf("%s (read of %h)", what, address));
  endtask

  task automatic expect_write_error(logic [13:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b1, address, data, rdata, error, done);
    check(done && error, $sformatf("%s: write of %h to %h gave done %b, pslverr %b", what, data, address, done, error));
  endtask

  task automatic expect_read_error(logic [13:0] address, string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b0, address, '0, rdata, error, done);
    check(done && error && rdata == 0,
          $sformatf("%s: read of %h gave done %b, pslverr %b, data %h", what, address, done, error, rdata));
  endtask

  function automatic logic [13:0] slot_address(logic [13:0] base, int slot);
    return base + 14'(16 * slot);
  endfunction

  function automatic logic [13:0] fine_address(int word);
    return ADDR_FINE + 14'(4 * word);
  endfunction

  function automatic logic [13:0] coarse_address(int index);
    return ADDR_COARSE + 14'(4 * index);
  endfunction

  // CORE RESET STATE
  // After rst_n rises the bridge answers PSLVERR until the core's release has crossed into pclk.
  task automatic wait_core_ready(string what);
    logic [31:0] data;
    bit error;
    bit done;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_transfer(1'b0, ADDR_ID, '0, data, error, done);
      if (done && !error) begin
        check_value(64'(data), 64'(ID_VALUE), $sformatf("ID after %s", what));
        return;
      end
    end
    fail($sformatf("APB still answers PSLVERR long after %s", what));
  endtask

  task automatic expect_reset_values(string what);
    expect_register(ADDR_CONTROL, 32'h0, {"CONTROL after ", what});
    expect_register(ADDR_JOB, 32'h0, {"JOB after ", what});
    expect_register(ADDR_EDGE_MIN, EDGE_MIN_RESET, {"EDGE_MIN after ", what});
    expect_register(ADDR_SCORE_MIN, SCORE_MIN_RESET, {"SCORE_MIN after ", what});
    for (int slot = 0; slot < 4; slot++) begin
      expect_register(slot_address(ADDR_ORIGIN, slot), 32'h0, $sformatf("ORIGIN(%0d) after %s", slot, what));
      expect_register(slot_address(ADDR_NOMINAL_X, slot), 32'h0, $sformatf("NOMINAL_X(%0d) after %s", slot, what));
      expect_register(slot_address(ADDR_NOMINAL_Y, slot), 32'h0, $sformatf("NOMINAL_Y(%0d) after %s", slot, what));
    end
  endtask

  // Resets are asserted away from both clock edges, for exactly their minimum length.
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    job_active = 1'b0;
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    presetn = 1'b1;
  endtask

  task automatic pulse_both_resets();
    rst_n = 1'b0;
    presetn = 1'b0;
    job_active = 1'b0;
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
    #(PRESETN_MIN_NS - RST_N_MIN_NS);
    presetn = 1'b1;
  endtask

  // TEMPLATES
  int loaded_fine[4] = '{-1, -1, -1, -1};
  int loaded_coarse[4] = '{-1, -1, -1, -1};

  function automatic logic [31:0] fine_word(int code, int word);
    return code == CODE_ZERO ? 32'h0 : template_words[code * TEMPLATE_WORDS + word];
  endfunction

  function automatic logic [31:0] coarse_word(int code, int index);
    return code == CODE_ZERO ? 32'h0 : template_words[code * TEMPLATE_WORDS + 256 + index];
  endfunction

  function automatic logic [31:0] coarse_read(int code, int index);
    logic [31:0] word = coarse_word(code, index);
    return {{16{word[15]}}, word[15:0]};
  endfunction

  task automatic load_templates(int kind, int fine_code, int coarse_code);
    if (coarse_code != CODE_UNUSED && loaded_coarse[kind] != coarse_code) begin
      for (int index = 0; index < 64; index++)
        write_register(coarse_address(kind * 64 + index), coarse_word(coarse_code, index));
      loaded_coarse[kind] = coarse_code;
    end
    if (fine_code != CODE_UNUSED && loaded_fine[kind] != fine_code) begin
      for (int word = 0; word < 256; word++)
        write_register(fine_address(kind * 256 + word), fine_word(fine_code, word));
      loaded_fine[kind] = fine_code;
    end
  endtask

  task automatic forget_templates();
    loaded_fine = '{-1, -1, -1, -1};
    loaded_coarse = '{-1, -1, -1, -1};
  endtask

  task automatic prepare_templates(int job);
    for (int kind = 0; kind < 4; kind++)
      load_templates(kind, template_code(job, kind, 1'b0), template_code(job, kind, 1'b1));
  endtask

  // JOBS
  typedef struct {
    logic [13:0] address;
    logic [31:0] data;
    string name;
  } setting_t;

  function automatic void job_settings(int job, ref setting_t settings[$]);
    logic [63:0] header = job_word(job, 0);
    settings = '{'{ADDR_JOB, 32'(header[47:32]), "JOB"}, '{ADDR_EDGE_MIN, 32'(header[63:48]), "EDGE_MIN"},
                 '{ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN"}};
    for (int slot = 0; slot < 4; slot++) begin
      logic [63:0] geometry = job_word(job, 2 + slot);
      settings.push_back('{slot_address(ADDR_ORIGIN, slot), {4'h0, geometry[23:12], 4'h0, geometry[11:0]},
                           $sformatf("ORIGIN(%0d)", slot)});
      settings.push_back('{slot_address(ADDR_NOMINAL_X, slot), 32'(geometry[43:24]), $sformatf("NOMINAL_X(%0d)", slot)});
      settings.push_back('{slot_address(ADDR_NOMINAL_Y, slot), 32'(geometry[63:44]), $sformatf("NOMINAL_Y(%0d)", slot)});
    end
  endfunction

  task automatic configure_job(int job);
    setting_t settings[$];
    job_settings(job, settings);
    foreach (settings[index])
      write_register(settings[index].address, settings[index].data);
  endtask

  function automatic void expect_results(int job);
    int beats = job_slots(job) + 2;
    for (int beat = 0; beat < beats; beat++)
      expected_beats.push_back('{data: job_word(job, 6 + beat), error: beat_error(job, beat),
                                 first: beat == 0, last: beat == beats - 1, fiducial: beat < beats - 2});
  endfunction

  task automatic start_job(int job, logic [31:0] control = START);
    expect_results(job);
    result_cycles.delete();
    job_active = 1'b1;
    ingest_closed = 1'b0;
    write_register(ADDR_CONTROL, control);
  endtask

  task automatic wait_results(int job, string what, bit stalled = 1'b0);
    wait_beats(job_slots(job), what, stalled);
  endtask

  task automatic wait_beats(int slots, string what, bit stalled = 1'b0);
    longint limit = cycle + 60000 * slots + 40000;
    if (stalled)
      limit += 120000 * slots;
    while (expected_beats.size() > 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: %0d result beats still missing", what, expected_beats.size()));
        expected_beats.delete();
      end
    end
    repeat (2) @(posedge clk);
  endtask

  // SCORE_FAILED is cleared on its own, after DONE and FAILED, which must leave it.
  task automatic finish_job(int job, string what);
    logic [31:0] status;
    logic [31:0] score_failed = job_score_failed(job) ? SCORE_FAILED : 32'h0;
    read_register(ADDR_STATUS, status);
    check_value(64'(status & (BUSY | DONE | FAILED)), 64'(DONE | (job_fails(job) ? FAILED : 0)), {"STATUS after ", what});
    check_value(64'(status & SCORE_FAILED), 64'(score_failed), {"SCORE_FAILED after ", what});
    job_active = 1'b0;
    $display("%s: %0d result beats checked, STATUS %h", what, job_slots(job) + 2, status);
    write_register(ADDR_STATUS, DONE | FAILED);
    read_register(ADDR_STATUS, status);
    check_value(64'(status & (BUSY | DONE | FAILED | SCORE_FAILED)), 64'(score_failed), {"STATUS after clearing ", what});
    if (score_failed != 0) begin
      write_register(ADDR_STATUS, SCORE_FAILED);
      expect_register(ADDR_STATUS, 32'h0, {"STATUS after clearing SCORE_FAILED of ", what});
    end
  endtask

  task automatic run_job(int job, string what);
    prepare_templates(job);
    configure_job(job);
    start_job(job);
    wait_results(job, what);
    finish_job(job, what);
  endtask

  task automatic run_jobs(int run);
    int count = jobs_in_run(run);
    check(count > 0, $sformatf("run %0d has no jobs in %sjobs.hex", run, CASES));
    for (int position = 0; position < count; position++)
      queue_segments(find_job(run, position));
    for (int position = 0; position < count; position++)
      run_job(find_job(run, position), $sformatf("%s job %0d", test_name, position));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int job = find_job(RUN_WORKLOAD, 0);
    longint worst = 0;
    prepare_templates(job);
    configure_job(job);
    queue_segments(job);
    $display("FIGURE job_start_ns %0.1f", $realtime);
    start_job(job);
    wait_results(job, "workload");
    $display("FIGURE job_end_ns %0.1f", $realtime);
    finish_job(job, "workload");
    check(result_cycles.size() == job_slots(job) + 2, "workload result count");
    for (int slot = 0; slot < job_slots(job) && slot < result_cycles.size(); slot++) begin
      longint span = result_cycles[slot] - region_start_cycle[first_segment(job) + slot];
      $display("region %0d: first beat taken in cycle %0d, result in cycle %0d, %0d cycles", slot,
               region_start_cycle[first_segment(job) + slot], result_cycles[slot], span);
      if (span > worst)
        worst = span;
    end
    $display("FIGURE region_cycles %0d", worst);
  endtask

  // STALLS
  task automatic test_stalls(int seed);
    int job = find_job(RUN_STALLS, 0);
    void'($urandom(seed));
    prepare_templates(job);
    configure_job(job);
    queue_segments(job);
    start_job(job);
    fork
      wait_results(job, "stalled job", 1'b1);
      begin
        while (expected_beats.size() > 0) begin
          // Bursts of both extremes as well as mixed rates
          gap_percent = $urandom_range(3, 0) == 0 ? 0 : int'($urandom_range(80, 5));
          ready_percent = $urandom_range(3, 0) == 0 ? 100 : int'($urandom_range(90, 5));
          repeat ($urandom_range(900, 100)) @(posedge clk);
        end
      end
    join
    gap_percent = 0;
    ready_percent = 100;
    finish_job(job, "stalled job");
  endtask

  // APB
  typedef struct {
    logic [13:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
  } register_t;

  task automatic test_apb();
    register_t registers[$];
    logic [13:0] unmapped[$];
    logic [31:0] data;
    int job;
    int flat_job;

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    registers.push_back('{ADDR_CONTROL, 32'h0, 32'h2});
    registers.push_back('{ADDR_JOB, 32'h0, 32'h0000_FF03});
    registers.push_back('{ADDR_EDGE_MIN, EDGE_MIN_RESET, 32'h0000_FFFF});
    registers.push_back('{ADDR_SCORE_MIN, SCORE_MIN_RESET, 32'h0000_FFFF});
    for (int slot = 0; slot < 4; slot++) begin
      registers.push_back('{slot_address(ADDR_ORIGIN, slot), 32'h0, 32'h0FFF_0FFF});
      registers.push_back('{slot_address(ADDR_NOMINAL_X, slot), 32'h0, 32'h000F_FFFF});
      registers.push_back('{slot_address(ADDR_NOMINAL_Y, slot), 32'h0, 32'h000F_FFFF});
    end
    foreach (registers[index])
      expect_register(registers[index].address, registers[index].reset, "reset value");

    // read-write fields; START is left out of CONTROL's patterns
    foreach (registers[index]) begin
      logic [13:0] address = registers[index].address;
      logic [31:0] mask = registers[index].mask;
      logic [31:0] keep = address == ADDR_CONTROL ? ~START : 32'hFFFF_FFFF;
      write_register(address, 32'hFFFF_FFFF & keep);
      expect_register(address, mask, "all ones written");
      write_register(address, 32'hA5A5_A5A4);
      expect_register(address, 32'hA5A5_A5A4 & mask, "A5 pattern written");
      write_register(address, 32'h5A5A_5A5A & keep);
      expect_register(address, 32'h5A5A_5A5A & mask & keep, "5A pattern written");
      write_register(address, registers[index].reset);
      expect_register(address, registers[index].reset, "reset value written back");
    end

    // read-only registers and bits
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after writing ones while idle");
    begin
      logic [31:0] rdata;
      bit error;
      bit done;
      apb_transfer(1'b1, ADDR_ID, 32'h0, rdata, error, done);
      check(done, "write to ID completes");
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");

    // paddr[1:0] is ignored
    write_register(ADDR_EDGE_MIN | 14'h3, 32'h0000_1234);
    expect_register(ADDR_EDGE_MIN | 14'h2, 32'h0000_1234, "EDGE_MIN through paddr[1:0] = 2");
    write_register(ADDR_EDGE_MIN, EDGE_MIN_RESET);

    // coarse coefficients are signed 16 bits
    write_register(coarse_address(5), 32'h0000_8001);
    expect_register(coarse_address(5), 32'hFFFF_8001, "COARSE sign extension");
    write_register(coarse_address(5), 32'hABCD_7FFE);
    expect_register(coarse_address(5), 32'h0000_7FFE, "COARSE upper half ignored");
    write_register(coarse_address(0), 32'h0000_1357);
    write_register(fine_address(0), 32'h2468_ACE0);
    write_register(fine_address(1023), 32'h1357_9BDF);

    // unmapped addresses
    unmapped = '{14'h018, 14'h01C, 14'h02C, 14'h05C, 14'h060, 14'h0FFC, 14'h1400, 14'h1FFC, 14'h3000, 14'h3FFC};
    foreach (unmapped[index]) begin
      expect_read_error(unmapped[index], "unmapped read");
      expect_write_error(unmapped[index], 32'hFFFF_FFFF, "unmapped write");
    end
    foreach (registers[index])
      expect_register(registers[index].address, registers[index].reset, "register after unmapped writes");
    expect_register(coarse_address(0), 32'h0000_1357, "COARSE(0) after unmapped writes");
    expect_register(fine_address(0), 32'h2468_ACE0, "FINE(0) after unmapped writes");
    expect_register(fine_address(1023), 32'h1357_9BDF, "FINE(1023) after unmapped writes");

    // template write and read-back
    job = find_job(RUN_APB, 0);
    flat_job = find_job(RUN_APB, 1);
    forget_templates();
    prepare_templates(job);
    for (int kind = 0; kind < 4; kind++) begin
      int fine_code = template_code(job, kind, 1'b0);
      int coarse_code = template_code(job, kind, 1'b1);
      if (coarse_code != CODE_UNUSED)
        for (int index = 0; index < 64; index++)
          expect_register(coarse_address(kind * 64 + index), coarse_read(coarse_code, index), "COARSE read-back");
      if (fine_code != CODE_UNUSED)
        for (int word = 0; word < 256; word++)
          expect_register(fine_address(kind * 256 + word), fine_word(fine_code, word), "FINE read-back");
    end

    // collisions with a running job
    configure_job(job);
    queue_segments(job);
    queue_segments(flat_job);
    start_job(job);
    expect_register(ADDR_STATUS, BUSY, "STATUS while a job runs");
    begin
      logic [31:0] job_value;
      logic [31:0] origin;
      logic [31:0] nominal;
      int kind = 0;
      while (kind < 3 && template_code(job, kind, 1'b0) == CODE_UNUSED)
        kind++;
      read_register(ADDR_JOB, job_value);
      read_register(slot_address(ADDR_ORIGIN, 0), origin);
      read_register(slot_address(ADDR_NOMINAL_X, 0), nominal);
      expect_write_error(ADDR_CONTROL, START, "START while a job runs");
      expect_write_error(ADDR_JOB, ~job_value, "JOB write while a job runs");
      expect_write_error(ADDR_EDGE_MIN, 32'h0000_0001, "EDGE_MIN write while a job runs");
      expect_write_error(ADDR_SCORE_MIN, 32'h0000_7FFF, "SCORE_MIN write while a job runs");
      expect_write_error(slot_address(ADDR_ORIGIN, 0), ~origin, "ORIGIN write while a job runs");
      expect_write_error(slot_address(ADDR_NOMINAL_X, 0), ~nominal, "NOMINAL_X write while a job runs");
      expect_write_error(slot_address(ADDR_NOMINAL_Y, 3), 32'h0001_2345, "NOMINAL_Y write while a job runs");
      expect_write_error(coarse_address(kind * 64 + 27), 32'h0000_7FFF, "COARSE write while a job runs");
      expect_write_error(fine_address(kind * 256 + 100), 32'hFFFF_FFFF, "FINE write while a job runs");
      expect_read_error(coarse_address(kind * 64 + 27), "COARSE read while a job runs");
      expect_read_error(fine_address(kind * 256 + 100), "FINE read while a job runs");
      expect_read_error(14'h0FFC, "unmapped read while a job runs");
      expect_register(ADDR_ID, ID_VALUE, "ID while a job runs");
      expect_register(ADDR_JOB, job_value, "JOB after a rejected write");
      expect_register(ADDR_EDGE_MIN, 32'(job_word(job, 0)[63:48]), "EDGE_MIN after a rejected write");
      expect_register(ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN after a rejected write");
      expect_register(slot_address(ADDR_ORIGIN, 0), origin, "ORIGIN after a rejected write");
      expect_register(slot_address(ADDR_NOMINAL_X, 0), nominal, "NOMINAL_X after a rejected write");
      expect_register(slot_address(ADDR_NOMINAL_Y, 3), 32'(job_word(job, 5)[63:44]), "NOMINAL_Y after a rejected write");
      write_register(ADDR_STATUS, DONE | FAILED);
      write_register(ADDR_CONTROL, IRQ_ENABLE);
      expect_register(ADDR_CONTROL, IRQ_ENABLE, "IRQ_ENABLE set while a job runs");
      expect_register(ADDR_STATUS, BUSY, "STATUS after W1C while a job runs");
      check(!apb_irq, "apb_irq high while a job runs");
      wait_results(job, "job with APB collisions");
      repeat (8) @(posedge pclk);
      check(apb_irq, "apb_irq low after DONE with IRQ_ENABLE");
      expect_register(ADDR_STATUS, DONE | FAILED, "STATUS after a one-slot job");
      job_active = 1'b0;
      expect_register(coarse_address(kind * 64 + 27), coarse_read(template_code(job, kind, 1'b1), 27), "COARSE after a rejected write");
      expect_register(fine_address(kind * 256 + 100), fine_word(template_code(job, kind, 1'b0), 100), "FINE after a rejected write");
    end

    // W1C, START clearing DONE and FAILED, and the interrupt mask
    write_register(ADDR_STATUS, DONE);
    expect_register(ADDR_STATUS, FAILED, "STATUS after clearing DONE");
    repeat (8) @(posedge pclk);
    check(!apb_irq, "apb_irq high after DONE was cleared");
    prepare_templates(flat_job);
    configure_job(flat_job);
    start_job(flat_job, START | IRQ_ENABLE);
    expect_register(ADDR_STATUS, BUSY, "STATUS after START over FAILED");
    wait_results(flat_job, "job after W1C");
    repeat (8) @(posedge pclk);
    check(apb_irq, "apb_irq low after the second job");
    write_register(ADDR_CONTROL, 32'h0);
    repeat (8) @(posedge pclk);
    check(!apb_irq, "apb_irq high with IRQ_ENABLE cleared");
    finish_job(flat_job, "job after W1C");

    sweep_done_clear(flat_job);
    read_register(ADDR_STATUS, data);
    check_value(64'(data), 64'h0, "STATUS at the end");
  endtask

  // W1C AGAINST THE SET OF DONE
  // The job's last beat is released on a clk edge counted from the pclk edge on which the bridge
  // takes a W1C of DONE, which keeps the write's landing cycle fixed while clk and pclk drift.
  // The write lands on the third clk edge after that pclk edge, and DONE sets on the second edge
  // after the last transfer, so the two meet for a release on the first clk edge after it. DONE
  // must end clear for earlier releases and set from there on. A clear that won would move the
  // step one offset later.
  localparam int RELEASE_OFFSETS = 12;
  localparam int RELEASE_LEAD = 4;         // offsets ahead of the first clk edge after that pclk edge

  task automatic release_one_beat();
    @(posedge clk);
    #(DRIVE_DELAY);
    res_ready = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    res_ready = 1'b0;
  endtask

  task automatic take_beats_but_last(string what);
    longint limit = cycle + 40000;
    forever begin
      @(negedge clk);
      if (res_valid && res_last)
        break;
      if (res_valid)
        release_one_beat();
      if (cycle > limit) begin
        fail($sformatf("%s: last result beat never offered", what));
        break;
      end
    end
  endtask

  task automatic sweep_done_clear(int job);
    bit stays[RELEASE_OFFSETS];
    int first_stay = -1;
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    bit done;
    prepare_templates(job);
    configure_job(job);
    for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
      string what = $sformatf("W1C of DONE against its set, offset %0d", offset);
      queue_segments(job);
      @(posedge clk);
      #(DRIVE_DELAY);
      ready_hold = 1'b1;
      res_ready = 1'b0;
      start_job(job);
      take_beats_but_last(what);
      // Both branches wake on the same pclk edge. The write raises PSEL on the next one and the
      // bridge takes it on the one after, two periods on.
      fork
        begin
          @(posedge pclk);
          apb_transfer(1'b1, ADDR_STATUS, DONE, rdata, error, done);
        end
        begin
          @(posedge pclk);
          #((2.0 * PCLK_PERIOD) + (offset - RELEASE_LEAD) * clk_period);
          release_one_beat();
        end
      join
      check(done && !error, $sformatf("%s: done %b, pslverr %b", what, done, error));
      wait_results(job, what);
      ready_hold = 1'b0;
      job_active = 1'b0;
      read_register(ADDR_STATUS, status);
      check_value(64'(status & (BUSY | FAILED)), 64'(FAILED), what);
      stays[offset] = (status & DONE) != 0;
      if (stays[offset] && first_stay < 0)
        first_stay = offset;
      if (offset > 0)
        check(stays[offset] || !stays[offset - 1], $sformatf("%s: DONE cleared after a later offset kept it", what));
      write_register(ADDR_STATUS, DONE | FAILED);
    end
    check(first_stay == RELEASE_LEAD,
          $sformatf("W1C of DONE: DONE stays from offset %0d, expected %0d where the set meets the write", first_stay, RELEASE_LEAD));
    $display("W1C of DONE against its set: DONE stays from offset %0d of %0d", first_stay, RELEASE_OFFSETS);
  endtask

  // RESETS
  // Times one access to a fine template word, in clk cycles from PSEL to its end.
  task automatic measure_access(logic [13:0] address, output int length);
    logic [31:0] data;
    bit error;
    bit done;
    longint begun;
    fork
      apb_transfer(1'b0, address, '0, data, error, done);
      begin
        @(posedge apb_psel);
        begun = cycle;
        @(negedge apb_psel);
        length = int'(cycle - begun);
      end
    join
    check(done && !error, "access timed for the reset sweep");
  endtask

  task automatic sweep_reset(bit apb_side, bit write);
    int length;
    string what = apb_side ? "presetn cutting an APB " : "rst_n cutting an APB ";
    logic [13:0] target = fine_address(1000);
    int okay = 0;
    int refused = 0;
    int dropped = 0;
    if (write)
      what = {what, "write"};
    else
      what = {what, "read"};
    write_register(target, 32'h0F1E_FFFF);
    measure_access(target, length);
    for (int offset = 0; offset <= length + 3; offset++) begin
      logic [31:0] old_value = 32'h0F1E_0000 | 32'(offset);
      logic [31:0] new_value = 32'hA05B_0000 | 32'(offset);
      logic [31:0] rdata;
      logic [31:0] after;
      bit error;
      bit done;
      write_register(target, old_value);
      fork
        apb_transfer(write, target, new_value, rdata, error, done);
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge clk);
          #(0.3 + 0.05 * (offset % 7));
          if (apb_side)
            pulse_apb_reset();
          else
            pulse_core_reset();
        end
      join
      if (apb_side) begin
        // first access after presetn: the core is out of reset, so it must succeed
        bit first_error;
        bit first_done;
        wait (presetn);
        apb_transfer(1'b0, target, '0, after, first_error, first_done);
        check(first_done && !first_error, $sformatf("first access after presetn (%s, offset %0d)", what, offset));
      end else begin
        wait_core_ready(what);
        read_register(target, after);
      end
      if (!done)
        dropped++;
      else if (error)
        refused++;
      else
        okay++;
      if (write) begin
        check(after == old_value || after == new_value,
              $sformatf("%s at offset %0d: word %h is neither old %h nor new %h", what, offset, after, old_value, new_value));
        if (done && !error)
          check_value(64'(after), 64'(new_value), $sformatf("%s at offset %0d: OKAY without effect", what, offset));
      end else begin
        check_value(64'(after), 64'(old_value), $sformatf("%s at offset %0d: word changed by a read", what, offset));
        if (done && !error)
          check_value(64'(rdata), 64'(old_value), $sformatf("%s at offset %0d: OKAY with wrong data", what, offset));
      end
    end
    $display("%s: %0d offsets over a %0d-cycle access, %0d OKAY, %0d PSLVERR, %0d dropped by the master", what,
             length + 4, length, okay, refused, dropped);
  endtask

  // The first access that the core answers after a core reset must already read the reset value.
  task automatic expect_first_answer(logic [13:0] address, logic [31:0] expected, string register_name, string what);
    logic [31:0] data;
    bit error;
    bit done;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_transfer(1'b0, address, '0, data, error, done);
      if (done && !error) begin
        check_value(64'(data), 64'(expected), $sformatf("%s in the first access answered after %s", register_name, what));
        return;
      end
    end
    fail($sformatf("APB still answers PSLVERR long after %s", what));
  endtask

  task automatic expect_score_min_reset(string what);
    expect_first_answer(ADDR_SCORE_MIN, SCORE_MIN_RESET, "SCORE_MIN", what);
  endtask

  // The first write after rst_n goes to a word that holds the complement of its data, so a
  // refused write that took effect in any bit shows. The same write is refused once in the job
  // before the reset, which leaves its address and data in the bridge.
  localparam logic [31:0] FIRST_WRITE = 32'hC0DE_0001;
  localparam logic [31:0] FIRST_KEPT = ~FIRST_WRITE;

  task automatic test_resets();
    int cut = find_job(RUN_RESETS, 0);
    int restart = find_job(RUN_RESETS, 1);
    logic [31:0] status;
    logic [31:0] rdata;
    bit error;
    bit done;
    longint limit;

    // rst_n alone in region 1 of a board; the restarted job must skip the old board's regions 2 and 3
    prepare_templates(cut);
    configure_job(cut);
    write_register(ADDR_SCORE_MIN, 32'h0000_3C5A);
    write_register(fine_address(1023), FIRST_KEPT);
    queue_segments(cut);
    queue_segments(restart);
    result_cycles.delete();
    job_active = 1'b1;
    write_register(ADDR_CONTROL, START);
    limit = cycle + 40000;
    while (beats_taken < 1000 && cycle < limit)
      @(posedge clk);
    check(beats_taken >= 1000, "first region of the cut job not taken");
    expect_write_error(fine_address(1023), FIRST_WRITE, "FINE write while the job to be cut runs");
    // rst_n is held until the read in it has ended, so that the first write starts as the core
    // leaves reset and reaches the bridge before the release has crossed into pclk.
    #1.9;
    rst_n = 1'b0;
    job_active = 1'b0;
    fork
      #(RST_N_MIN_NS);
      begin
        #(2.0 * PCLK_PERIOD);
        apb_transfer(1'b0, ADDR_ID, '0, rdata, error, done);
        check(done && error, $sformatf("APB read in core reset: done %b, pslverr %b", done, error));
      end
    join
    #0.3;
    rst_n = 1'b1;

    // first access after rst_n: a write takes effect with OKAY or has none with PSLVERR
    apb_transfer(1'b1, fine_address(1023), FIRST_WRITE, rdata, error, done);
    check(done, "first access after rst_n completes");
    loaded_fine[3] = -1;
    wait_core_ready("rst_n in mid-traffic");
    read_register(fine_address(1023), rdata);
    if (!error)
      check_value(64'(rdata), 64'(FIRST_WRITE), "first write after rst_n answered OKAY");
    else
      check_value(64'(rdata), 64'(FIRST_KEPT), "first write after rst_n answered PSLVERR but took effect");
    expect_reset_values("rst_n");
    read_register(ADDR_STATUS, status);
    check_value(64'(status), 64'h0, "STATUS after rst_n");

    // restart, with presetn alone in mid-job and IRQ_ENABLE set
    configure_job(restart);
    start_job(restart, START | IRQ_ENABLE);
    limit = cycle + 20000;
    while (beats_taken < 9000 && cycle < limit)
      @(posedge clk);
    #2.3;
    pulse_apb_reset();
    wait_results(restart, "job restarted after rst_n");
    repeat (8) @(posedge pclk);
    check(apb_irq, "apb_irq low after the restarted job");
    #4.4;
    presetn = 1'b0;
    #(PCLK_PERIOD);
    check(!apb_irq, "apb_irq high while presetn is low");
    #(PRESETN_MIN_NS - PCLK_PERIOD);
    presetn = 1'b1;
    apb_transfer(1'b0, ADDR_STATUS, '0, status, error, done);
    check(done && !error, "first access after presetn");
    check_value(64'(status & (BUSY | DONE | FAILED)), 64'(DONE | (job_fails(restart) ? FAILED : 0)), "STATUS after presetn");
    repeat (8) @(posedge pclk);
    check(apb_irq, "apb_irq low again after presetn");
    write_register(ADDR_CONTROL, 32'h0);
    finish_job(restart, "job restarted after rst_n");

    // SCORE_MIN kept through presetn alone, then cleared by rst_n alone
    write_register(ADDR_SCORE_MIN, 32'h0000_A5C3);
    #1.3;
    pulse_apb_reset();
    apb_transfer(1'b0, ADDR_SCORE_MIN, '0, rdata, error, done);
    check(done && !error, "first access after presetn alone");
    check_value(64'(rdata), 64'h0000_A5C3, "SCORE_MIN after presetn alone");
    #2.1;
    pulse_core_reset();
    expect_score_min_reset("rst_n alone");

    // rst_n in the middle of a board's result beats
    // Beats that the input buffer holds are lost in a core reset, so each board that follows
    // a reset is queued only after it.
    begin
      int first = find_job(RUN_RESETS, 2);
      int second = find_job(RUN_RESETS, 3);
      prepare_templates(first);
      configure_job(first);
      queue_segments(first);
      @(posedge clk);
      #(DRIVE_DELAY);
      ready_hold = 1'b1;
      res_ready = 1'b0;
      start_job(first);
      limit = cycle + 40000;
      while (!res_valid && cycle < limit)
        @(posedge clk);
      check(res_valid, "result of the job cut in its results");
      release_one_beat();
      repeat (20) @(posedge clk);
      check(res_valid, "second result beat offered");
      #3.3;
      pulse_core_reset();
      ready_hold = 1'b0;
      queue_segments(second);
      wait_core_ready("rst_n in the result beats");
      run_job(second, "job after rst_n in the result beats");
    end

    // both resets together in mid-traffic
    begin
      int first = find_job(RUN_RESETS, 4);
      int second = find_job(RUN_RESETS, 5);
      longint taken;
      prepare_templates(first);
      configure_job(first);
      write_register(ADDR_SCORE_MIN, 32'h0000_1E2D);
      queue_segments(first);
      write_register(ADDR_CONTROL, IRQ_ENABLE);
      start_job(first, START | IRQ_ENABLE);
      taken = beats_taken;
      limit = cycle + 20000;
      while (beats_taken < taken + 500 && cycle < limit)
        @(posedge clk);
      #5.1;
      pulse_both_resets();
      queue_segments(second);
      expect_score_min_reset("both resets");
      wait_core_ready("both resets");
      expect_reset_values("both resets");
      check(!apb_irq, "apb_irq high after both resets");
      run_job(second, "job after both resets");
    end

    // each reset in each cycle of an APB write and of an APB read
    sweep_reset(1'b0, 1'b1);
    sweep_reset(1'b0, 1'b0);
    sweep_reset(1'b1, 1'b1);
    sweep_reset(1'b1, 1'b0);
  endtask

  // TILED REGIONS
  task automatic load_tiled_templates();
    for (int word = 0; word < 256; word++)
      write_register(fine_address(word), tiled_words[word][31:0]);
    for (int index = 0; index < 64; index++)
      write_register(coarse_address(index), tiled_words[256 + index][31:0]);
    loaded_fine[0] = -1;
    loaded_coarse[0] = -1;
  endtask

  task automatic run_tiled(int slots, logic [31:0] control, string what);
    job_active = 1'b1;
    write_register(ADDR_CONTROL, control);
    wait_beats(slots, what);
    job_active = 1'b0;
  endtask

  // TIED COARSE PEAKS
  // The tiled region repeats its disc every 32 pixels, so coarse scores tie every 8 positions
  // and the first in raster order must win. The slot registers hold their reset values. One
  // slot, so both transform beats fail.
  task automatic test_tiled();
    bit failed = tiled_words[TILED_RESULT] == 0;
    load_tiled_templates();
    write_register(ADDR_JOB, 32'h0);
    write_register(ADDR_EDGE_MIN, EDGE_MIN_RESET);
    write_register(ADDR_SCORE_MIN, SCORE_MIN_RESET);
    for (int slot = 0; slot < 4; slot++) begin
      write_register(slot_address(ADDR_ORIGIN, slot), 32'h0);
      write_register(slot_address(ADDR_NOMINAL_X, slot), 32'h0);
      write_register(slot_address(ADDR_NOMINAL_Y, slot), 32'h0);
    end
    pending_segments.push_back(TILED);
    expected_beats.push_back('{data: tiled_words[TILED_RESULT], error: failed, first: 1'b1, last: 1'b0, fiducial: 1'b1});
    expected_beats.push_back('{data: 64'h0, error: 1'b1, first: 1'b0, last: 1'b0, fiducial: 1'b0});
    expected_beats.push_back('{data: 64'h0, error: 1'b1, first: 1'b0, last: 1'b1, fiducial: 1'b0});
    run_tiled(1, START | IRQ_ENABLE, "tiled job");
    expect_register(ADDR_STATUS, DONE | FAILED, "STATUS after the tiled job");
    $display("tiled region: fiducial beat %h", tiled_words[TILED_RESULT]);
  endtask

  // RESULTS HELD IN A BOARD
  // res_ready stays low until the board's last fiducial beat is due, so that this beat waits
  // behind a full result register and spare. One beat is then taken, so that the first transform
  // beat waits behind the next two, and after one more the second transform beat waits too.
  localparam int TRANSFORM_CYCLES = 6000;  // from the last fiducial beat to the first transform beat, with margin

  task automatic run_tiled_held(int slots, string what);
    longint first = beats_taken;
    longint limit = cycle + 60000 * slots + 40000;
    @(posedge clk);
    #(DRIVE_DELAY);
    ready_hold = 1'b1;
    res_ready = 1'b0;
    job_active = 1'b1;
    write_register(ADDR_CONTROL, START);
    while (beats_taken < first + slots * BEATS && cycle < limit)
      @(posedge clk);
    repeat (REGION_BUDGET) @(posedge clk);
    check(res_valid && expected_beats.size() == slots + 2, $sformatf("%s: results held, res_valid %b, %0d beats still due",
                                                                    what, res_valid, expected_beats.size()));
    release_one_beat();
    repeat (TRANSFORM_CYCLES) @(posedge clk);
    release_one_beat();
    repeat (20) @(posedge clk);
    ready_hold = 1'b0;
    wait_beats(slots, what);
    job_active = 1'b0;
  endtask

  // BOARD TRANSFORMS OF TILED REGIONS
  // Every slot takes the tiled region. ORIGIN and NOMINAL place it so that a divide of the
  // transform carries the low bits of its numerator into a coefficient, or so that the second
  // moments are small enough to need no operand shift. The last board is run with its results
  // held.
  task automatic test_tiled_boards();
    load_tiled_templates();
    write_register(ADDR_EDGE_MIN, EDGE_MIN_RESET);
    write_register(ADDR_SCORE_MIN, SCORE_MIN_RESET);
    for (int number = 0; number < BOARDS; number++) begin
      int base = TILED_BOARDS + number * BOARD_WORDS;
      int slots = int'(tiled_words[base]);
      string what = $sformatf("board %0d of tiled regions", number);
      write_register(ADDR_JOB, 32'(slots - 1));
      for (int slot = 0; slot < 4; slot++) begin
        logic [63:0] nominal = tiled_words[base + 5 + slot];
        write_register(slot_address(ADDR_ORIGIN, slot), tiled_words[base + 1 + slot][31:0]);
        write_register(slot_address(ADDR_NOMINAL_X, slot), 32'(nominal[19:0]));
        write_register(slot_address(ADDR_NOMINAL_Y, slot), 32'(nominal[51:32]));
      end
      for (int beat = 0; beat < slots + 2; beat++) begin
        if (beat < slots)
          pending_segments.push_back(beat == 0 ? TILED : TILED_NEXT);
        expected_beats.push_back('{data: tiled_words[base + 9 + beat], error: 1'b0, first: beat == 0,
                                   last: beat == slots + 1, fiducial: beat < slots});
      end
      if (number == BOARDS - 1)
        run_tiled_held(slots, what);
      else
        run_tiled(slots, START, what);
      expect_register(ADDR_STATUS, DONE, {"STATUS after ", what});
      write_register(ADDR_STATUS, DONE);
      $display("%s: %0d result beats checked", what, slots + 2);
    end
  endtask

  // APB RESET RELEASE
  // The tiled job leaves DONE and IRQ_ENABLE set, and a presetn pulse ends 5 ns after a pclk
  // edge. The APB side leaves reset on the second pclk edge after that and synchronises apb_irq
  // from there, so apb_irq must still be low after the third.
  localparam int RELEASE_EDGES = 2;
  localparam int IRQ_LIMIT_EDGES = 8;

  task automatic test_apb_release();
    int edges = 0;
    repeat (4) @(posedge pclk);
    check(apb_irq === 1'b1, "apb_irq low after a job with IRQ_ENABLE, ahead of the presetn pulse");
    @(posedge pclk);
    #5.0;
    pulse_apb_reset();
    check(apb_irq === 1'b0, "apb_irq high at the end of a presetn pulse");
    while (edges < IRQ_LIMIT_EDGES) begin
      @(posedge pclk);
      edges++;
      @(negedge pclk);
      if (apb_irq === 1'b1)
        break;
    end
    check(edges > RELEASE_EDGES + 1,
          $sformatf("apb_irq rose on pclk edge %0d after presetn, before the APB side left reset and synchronised it", edges));
    check(apb_irq === 1'b1, $sformatf("apb_irq still low %0d pclk edges after presetn", IRQ_LIMIT_EDGES));
    $display("apb_irq rose on pclk edge %0d after presetn", edges);
    write_register(ADDR_STATUS, DONE | FAILED);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after the job before the presetn pulse was cleared");
    write_register(ADDR_CONTROL, 32'h0);
  endtask

  // ACCESSES IN A CORE RESET
  // rst_n is held low far longer than an access takes. Each access must end with PSLVERR while
  // the core is still in reset, and the write must leave EDGE_MIN at its reset value.
  localparam real HELD_RESET_NS = 3000.0;

  task automatic test_reset_access();
    logic [31:0] rdata;
    bit error;
    bit done;
    write_register(ADDR_EDGE_MIN, 32'h0000_0340);
    @(posedge pclk);
    #5.0;
    rst_n = 1'b0;
    job_active = 1'b0;
    fork
      #(HELD_RESET_NS) rst_n = 1'b1;
      begin
        repeat (6) @(posedge pclk);
        apb_transfer(1'b0, ADDR_ID, '0, rdata, error, done);
        check(done && error && !rst_n, $sformatf("read of ID in a core reset: done %b, pslverr %b, rst_n %b at its end", done, error, rst_n));
        check_value(64'(rdata), 64'h0, "read data of ID in a core reset");
        apb_transfer(1'b1, ADDR_EDGE_MIN, 32'h0000_0480, rdata, error, done);
        check(done && error && !rst_n, $sformatf("write of EDGE_MIN in a core reset: done %b, pslverr %b, rst_n %b at its end", done, error, rst_n));
      end
    join
    expect_first_answer(ADDR_EDGE_MIN, EDGE_MIN_RESET, "EDGE_MIN", "a write in a core reset");
  endtask

  // SCORE_MIN
  // Each job of the run holds its own threshold. The first job is also written a threshold that
  // would fail every slot while it runs, which must be refused.
  task automatic test_score_min();
    int count = jobs_in_run(RUN_SCORE_MIN);
    int job = find_job(RUN_SCORE_MIN, 0);
    check(count > 0, $sformatf("run %0d has no jobs in %sjobs.hex", RUN_SCORE_MIN, CASES));
    for (int position = 0; position < count; position++)
      queue_segments(find_job(RUN_SCORE_MIN, position));

    prepare_templates(job);
    configure_job(job);
    expect_register(ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN before START");
    start_job(job);
    expect_register(ADDR_STATUS, BUSY, "STATUS while a job runs");
    expect_write_error(ADDR_SCORE_MIN, 32'h0000_7FFF, "SCORE_MIN write while a job runs");
    expect_register(ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN after a rejected write");
    wait_results(job, "score_min job 0");
    finish_job(job, "score_min job 0");

    for (int position = 1; position < count; position++)
      run_job(find_job(RUN_SCORE_MIN, position), $sformatf("score_min job %0d", position));
  endtask

  // SCORE_FAILED
  // Job 0 of the run fails its one slot on its score, and job 1 its first slot ahead of a
  // passing one. Jobs 2 to 4 run at a positive SCORE_MIN, and no slot of theirs fails on its
  // score.
  string score_failed_jobs[5] = '{"job failed on its score", "job with its first slot failed on its score",
                                  "job with flat templates", "job with a framing error and a failed circle fit",
                                  "job with no failure"};

  task automatic expect_settings(int job, string what);
    setting_t settings[$];
    job_settings(job, settings);
    expect_register(ADDR_ID, ID_VALUE, {"ID ", what});
    foreach (settings[index])
      expect_register(settings[index].address, settings[index].data, {settings[index].name, " ", what});
  endtask

  // A job run to its last beat, with STATUS left as the job set it.
  task automatic run_to_end(int job, logic [31:0] control = START);
    string what = score_failed_jobs[job_word(job, 0)[15:8]];
    prepare_templates(job);
    configure_job(job);
    queue_segments(job);
    start_job(job, control);
    wait_results(job, what);
    job_active = 1'b0;
    expect_register(ADDR_STATUS, DONE | FAILED | SCORE_FAILED, {"STATUS after a ", what});
  endtask

  task automatic wait_first_result(string what);
    longint taken = results_taken;
    longint limit = cycle + 60000;
    while (results_taken == taken && cycle < limit)
      @(posedge clk);
    check(results_taken > taken, {what, ": no result beat"});
  endtask

  task automatic test_score_failed();
    int failing = find_job(RUN_SCORE_FAILED, 0);
    int first_failing = find_job(RUN_SCORE_FAILED, 1);
    logic [31:0] rdata;
    bit error;
    bit done;

    // other failures, and none
    for (int position = 2; position < 5; position++) begin
      int job = find_job(RUN_SCORE_FAILED, position);
      queue_segments(job);
      run_job(job, score_failed_jobs[position]);
    end

    // set by the failed score; a W1C of DONE and FAILED and writes of 0 keep it
    run_to_end(failing, START | IRQ_ENABLE);
    repeat (8) @(posedge pclk);
    check(apb_irq, "apb_irq low after DONE with IRQ_ENABLE");
    apb_transfer(1'b1, ADDR_STATUS, DONE | FAILED, rdata, error, done);
    check(done && !error, $sformatf("W1C of DONE and FAILED: done %b, pslverr %b", done, error));
    check_value(64'(rdata), 64'(DONE | FAILED), "data of a STATUS write with SCORE_FAILED set");
    expect_register(ADDR_STATUS, SCORE_FAILED, "STATUS after a W1C of DONE and FAILED");
    repeat (8) @(posedge pclk);
    check(!apb_irq, "apb_irq high with only SCORE_FAILED set");
    expect_settings(failing, "with SCORE_FAILED set");
    expect_register(ADDR_CONTROL, IRQ_ENABLE, "CONTROL with SCORE_FAILED set");
    write_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, SCORE_FAILED, "STATUS after a write of 0");
    write_register(ADDR_STATUS, ~SCORE_FAILED);
    expect_register(ADDR_STATUS, SCORE_FAILED, "STATUS after a write of 0 to SCORE_FAILED alone");

    // kept through presetn alone
    #1.3;
    pulse_apb_reset();
    apb_transfer(1'b0, ADDR_STATUS, '0, rdata, error, done);
    check(done && !error, "first access after presetn alone");
    check_value(64'(rdata), 64'(SCORE_FAILED), "STATUS after presetn alone");

    // cleared by START, and seen in the job once its failed fiducial is out
    prepare_templates(first_failing);
    configure_job(first_failing);
    queue_segments(first_failing);
    start_job(first_failing, START | IRQ_ENABLE);
    expect_register(ADDR_STATUS, BUSY, "STATUS after START over SCORE_FAILED");
    wait_first_result(score_failed_jobs[1]);
    expect_register(ADDR_STATUS, BUSY | SCORE_FAILED, "STATUS in a job after its failed fiducial");
    check(!apb_irq, "apb_irq high in a job with SCORE_FAILED set");
    write_register(ADDR_STATUS, SCORE_FAILED);
    expect_register(ADDR_STATUS, BUSY, "STATUS after a W1C of SCORE_FAILED in a job");
    wait_results(first_failing, score_failed_jobs[1]);
    job_active = 1'b0;
    expect_register(ADDR_STATUS, DONE | FAILED, "STATUS after a passing slot that followed the W1C");
    write_register(ADDR_STATUS, DONE | FAILED);
    write_register(ADDR_CONTROL, 32'h0);

    // cleared by rst_n alone
    run_to_end(failing);
    #2.1;
    pulse_core_reset();
    expect_first_answer(ADDR_STATUS, 32'h0, "STATUS", "rst_n alone with SCORE_FAILED set");

    sweep_score_failed(failing);
  endtask

  // SCORE_FAILED AGAINST A STATUS ACCESS
  // The last beat of the job's region is held, and released on a clk edge counted back from the
  // pclk edge on which the bridge takes a STATUS access, by the cycles from a release to the
  // fiducial's beat that a first job measures. The access lands on the third clk edge after that
  // pclk edge, and SCORE_FAILED sets one edge before the beat reaches the port, so the two meet
  // at offset SET_LEAD. A W1C must keep the bit up to there and clear it after it, and a read
  // must return it only after it, so the two answers differ at every offset. The reads that land
  // before the set are still open when it comes, and must return the bit as it was when they
  // landed.
  localparam int SET_OFFSETS = 7;
  localparam int SET_LEAD = 4;
  localparam int SET_MARGIN = 40;          // clk cycles from the first pclk edge to the earliest release

  task automatic hold_last_beat(int job, string what);
    longint first = beats_taken;
    longint limit = cycle + 40000;
    queue_segments(job);
    last_beat_held = 1'b1;
    start_job(job);
    while (beats_taken < first + BEATS - 1 && cycle < limit)
      @(posedge clk);
    repeat (SET_MARGIN) @(posedge clk);
    check(beats_taken == first + BEATS - 1, $sformatf("%s: %0d beats taken ahead of the held one", what, beats_taken - first));
  endtask

  task automatic release_last_beat(output longint released);
    @(posedge clk);
    #(DRIVE_DELAY);
    last_beat_held = 1'b0;
    released = cycle;
  endtask

  task automatic wait_fiducial_beat(longint released, output longint span);
    longint limit = cycle + 40000;
    do
      @(negedge clk);
    while (!res_valid && cycle < limit);
    check(res_valid, "no fiducial beat after the held beat was released");
    span = cycle - released;
  endtask

  task automatic measure_release(int job, output longint span, output real period);
    string what = "SCORE_FAILED against a STATUS access, first job";
    real edge_time;
    longint released;
    hold_last_beat(job, what);
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    period = $realtime - edge_time;
    release_last_beat(released);
    wait_fiducial_beat(released, span);
    wait_results(job, what);
    finish_job(job, what);
  endtask

  // Returns SCORE_FAILED as the read returned it, or as the W1C left it.
  task automatic score_failed_against(int job, bit write, int offset, longint span, real period, int anchor,
                                      output bit result);
    string what = $sformatf("%s of STATUS against the set of SCORE_FAILED, offset %0d", write ? "W1C" : "read", offset);
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    bit done;
    longint released;
    longint seen_span;
    hold_last_beat(job, what);
    // Both branches start on the same pclk edge. The access raises PSEL on the edge after the
    // anchor, and the bridge takes it on the next one.
    @(posedge pclk);
    fork
      begin
        repeat (anchor) @(posedge pclk);
        apb_transfer(write, ADDR_STATUS, SCORE_FAILED, rdata, error, done);
      end
      begin
        #((anchor + 2) * PCLK_PERIOD + (SET_LEAD - offset + 3 - span) * period);
        release_last_beat(released);
        wait_fiducial_beat(released, seen_span);
        check(seen_span == span, $sformatf("%s: fiducial beat %0d cycles after the release, %0d in the first job",
                                           what, seen_span, span));
      end
    join
    check(done && !error, $sformatf("%s: done %b, pslverr %b", what, done, error));
    check_value(64'(write ? rdata : rdata & ~SCORE_FAILED), 64'(BUSY), {what, ": data of the access"});
    wait_results(job, what);
    job_active = 1'b0;
    read_register(ADDR_STATUS, status);
    check_value(64'(status & ~SCORE_FAILED), 64'(DONE | FAILED), what);
    result = write ? status[4] : rdata[4];
    write_register(ADDR_STATUS, DONE | FAILED | SCORE_FAILED);
  endtask

  task automatic sweep_score_failed(int job);
    longint span;
    real period;
    int anchor;
    bit kept[SET_OFFSETS];
    bit seen[SET_OFFSETS];
    int first_clear = SET_OFFSETS;
    int first_seen = SET_OFFSETS;
    prepare_templates(job);
    configure_job(job);
    measure_release(job, span, period);
    anchor = int'($ceil((span + SET_LEAD + SET_MARGIN) * period / PCLK_PERIOD));
    for (int offset = 0; offset < SET_OFFSETS; offset++) begin
      score_failed_against(job, 1'b1, offset, span, period, anchor, kept[offset]);
      score_failed_against(job, 1'b0, offset, span, period, anchor, seen[offset]);
      if (kept[offset] && seen[offset])
        fail($sformatf("STATUS read held across the set of SCORE_FAILED returned it, offset %0d", offset));
      if (!kept[offset] && !seen[offset])
        fail($sformatf("W1C of SCORE_FAILED in the cycle of its set cleared it, offset %0d", offset));
      if (!kept[offset] && first_clear == SET_OFFSETS)
        first_clear = offset;
      if (seen[offset] && first_seen == SET_OFFSETS)
        first_seen = offset;
    end
    check(first_clear == SET_LEAD + 1,
          $sformatf("W1C of SCORE_FAILED: kept up to offset %0d, expected %0d where the set meets the write", first_clear - 1, SET_LEAD));
    check(first_seen == SET_LEAD + 1,
          $sformatf("read of STATUS: SCORE_FAILED returned from offset %0d, expected %0d", first_seen, SET_LEAD + 1));
    $display("SCORE_FAILED against a STATUS access: a W1C keeps it up to offset %0d, a read returns it from offset %0d, of %0d",
             first_clear - 1, first_seen, SET_OFFSETS);
  endtask


  // MBIST
  localparam int MARCH_CYCLES = 5200;      // one March C- over 512 words, with margin
  localparam int DONE_FALL_CYCLES = 4;     // two synchroniser flops and the edge detector
  localparam int PATTERN_WORDS[4] = '{3, 200, 517, 1022};

  function automatic logic [31:0] pattern(int index);
    return 32'h5AC3_3CA5 ^ (32'h0101_0101 * 32'(index + 1));
  endfunction

  task automatic wait_mbist(string what, logic [6:0] failing = '0);
    logic [31:0] status;
    longint begun = cycle;
    longint limit = cycle + 400000;
    while (!mbist_done && cycle < limit) begin
      repeat (200) @(posedge clk);
      read_register(ADDR_STATUS, status);
      if ((status & MBIST_BUSY) == 0) begin
        repeat (10) @(posedge clk);
        check(mbist_done, $sformatf("MBIST_BUSY low before mbist_done (%s)", what));
      end
    end
    check(mbist_done, $sformatf("mbist_done never rose (%s)", what));
    $display("MBIST %s: done about %0d cycles after it was seen busy", what, cycle - begun);
    check_value(64'(mbist_fail), 64'(failing), $sformatf("mbist_fail (%s)", what));
    expect_register(ADDR_STATUS, 32'h0, $sformatf("STATUS after MBIST (%s)", what));
  endtask

  task automatic test_mbist_access(string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    check((status & MBIST_BUSY) != 0, $sformatf("MBIST_BUSY (%s)", what));
    check(!mbist_done, $sformatf("mbist_done high while MBIST runs (%s)", what));
    expect_write_error(ADDR_CONTROL, START, "START while MBIST runs");
    expect_write_error(coarse_address(9), 32'h0000_0101, "COARSE write while MBIST runs");
    expect_write_error(fine_address(9), 32'h0101_0101, "FINE write while MBIST runs");
    expect_read_error(coarse_address(9), "COARSE read while MBIST runs");
    expect_read_error(fine_address(9), "FINE read while MBIST runs");
    expect_write_error(ADDR_EDGE_MIN, 32'h0000_0300, "EDGE_MIN write while MBIST runs");
    expect_register(ADDR_EDGE_MIN, 32'(job_word(find_job(RUN_MBIST, 0), 0)[63:48]), "EDGE_MIN after a write while MBIST runs");
    expect_write_error(ADDR_SCORE_MIN, 32'h0000_7FFF, "SCORE_MIN write while MBIST runs");
    expect_register(ADDR_SCORE_MIN, job_score_min(find_job(RUN_MBIST, 0)), "SCORE_MIN after a write while MBIST runs");
  endtask

  task automatic pulse_mbist_start();
    #1.7;
    mbist_start = 1'b1;
    #40.0;
    mbist_start = 1'b0;
  endtask

  // MBIST AGAINST AN APB ACCESS
  // mbist_start rises on a clk edge counted from the pclk edge on which the bridge takes a
  // template read, from three edges ahead of it to past the read's end in the core. The test
  // either waits for the read, which returns OKAY with its data, or comes first and refuses it
  // with PSLVERR. A later request must never refuse a read that an earlier one let through.
  localparam int REQUEST_LEAD = 3;
  localparam int REQUEST_OFFSETS = 16;

  task automatic wait_mbist_busy(string what);
    logic [31:0] status;
    longint limit = cycle + 2000;
    do begin
      repeat (10) @(posedge clk);
      read_register(ADDR_STATUS, status);
    end while ((status & MBIST_BUSY) == 0 && cycle < limit);
    check((status & MBIST_BUSY) != 0, $sformatf("MBIST did not start (%s)", what));
  endtask

  task automatic sweep_mbist_access();
    int okay = 0;
    int refused = 0;
    for (int offset = 0; offset < REQUEST_OFFSETS; offset++) begin
      string what = $sformatf("mbist_start at offset %0d of a FINE read", offset);
      logic [13:0] target = fine_address(600 + offset);
      logic [31:0] value = 32'hB157_0000 | 32'(offset);
      logic [31:0] rdata;
      bit error;
      bit done;
      write_register(target, value);
      fork
        begin
          @(posedge pclk);
          apb_transfer(1'b0, target, '0, rdata, error, done);
        end
        begin
          @(posedge pclk);
          #((2.0 * PCLK_PERIOD) + (offset - REQUEST_LEAD) * clk_period);
          @(posedge clk);
          #0.4;
          mbist_start = 1'b1;
          #40.0;
          mbist_start = 1'b0;
        end
      join
      check(done, $sformatf("%s: access not completed", what));
      if (error) begin
        refused++;
        check(okay == 0, {what, ": PSLVERR after an earlier request let the read through"});
        check_value(64'(rdata), 64'h0, {what, ": data with PSLVERR"});
      end else begin
        okay++;
        check_value(64'(rdata), 64'(value), {what, ": data with OKAY"});
      end
      wait_mbist(what);
    end
    forget_templates();
    check(okay > 0, "no read in flight was waited for by MBIST");
    $display("mbist_start against a FINE read: %0d offsets PSLVERR, then %0d OKAY", refused, okay);
  endtask

  task automatic test_mbist();
    int during = find_job(RUN_MBIST, 0);
    int after = find_job(RUN_MBIST, 1);
    logic [31:0] status;
    longint limit;

    check(!mbist_done, "mbist_done high after reset");

    // request during a job: it waits until the job is over
    prepare_templates(during);
    configure_job(during);
    queue_segments(during);
    start_job(during);
    pulse_mbist_start();
    while (expected_beats.size() > 0) begin
      read_register(ADDR_STATUS, status);
      if (expected_beats.size() > 0)
        check((status & MBIST_BUSY) == 0, "MBIST started during a job");
      check(!mbist_done, "mbist_done during a job");
      repeat (100) @(posedge clk);
    end
    wait_results(during, "job with a waiting MBIST request");
    job_active = 1'b0;
    limit = cycle + 2000;
    do begin
      repeat (20) @(posedge clk);
      read_register(ADDR_STATUS, status);
    end while ((status & MBIST_BUSY) == 0 && !mbist_done && cycle < limit);
    check((status & MBIST_BUSY) != 0, "MBIST did not start after the job");
    check_value(64'(status & (BUSY | DONE | FAILED)), 64'(DONE | FAILED), "STATUS when MBIST starts");
    write_register(ADDR_STATUS, DONE | FAILED);
    test_mbist_access("after a job");
    queue_segments(after);
    wait_mbist("after a job");
    forget_templates();

    // request while idle, over templates that hold mixed patterns
    foreach (PATTERN_WORDS[index]) begin
      write_register(fine_address(PATTERN_WORDS[index]), pattern(index));
      write_register(coarse_address(PATTERN_WORDS[index] % 256), pattern(index) & 32'h0000_7FFF);
    end
    fork
      pulse_mbist_start();
      begin
        int waited = 0;
        @(posedge mbist_start);
        while (mbist_done && waited <= DONE_FALL_CYCLES) begin
          @(negedge clk);
          waited++;
        end
        check(!mbist_done, $sformatf("mbist_done still high %0d cycles after a new request", waited));
        $display("mbist_done fell %0d clk cycles after mbist_start", waited);
      end
    join
    repeat (20) @(posedge clk);
    test_mbist_access("idle");
    wait_mbist("idle");
    foreach (PATTERN_WORDS[index]) begin
      logic [31:0] data;
      read_register(fine_address(PATTERN_WORDS[index]), data);
      check(data != pattern(index), $sformatf("FINE(%0d) kept its pattern through March C-", PATTERN_WORDS[index]));
      read_register(coarse_address(PATTERN_WORDS[index] % 256), data);
      check(data != (pattern(index) & 32'h0000_7FFF), $sformatf("COARSE(%0d) kept its pattern through March C-", PATTERN_WORDS[index] % 256));
    end

    // templates reloaded, then a job measured; mbist_done holds until the next request
    run_job(after, "job after MBIST");
    check(mbist_done, "mbist_done fell without a new request");

    sweep_mbist_access();

    // rst_n in the middle of a memory test
    pulse_mbist_start();
    wait_mbist_busy("before rst_n");
    repeat (1500) @(posedge clk);
    check(!mbist_done, "mbist_done high in the middle of a memory test");
    #2.9;
    pulse_core_reset();
    check(!mbist_done, "mbist_done high after rst_n cut a memory test");
    check_value(64'(mbist_fail), 64'h0, "mbist_fail after rst_n cut a memory test");
    wait_core_ready("rst_n in a memory test");
    read_register(ADDR_STATUS, status);
    check_value(64'(status), 64'h0, "STATUS after rst_n cut a memory test");
    repeat (MARCH_CYCLES) @(posedge clk);
    check(!mbist_done, "memory test went on after rst_n");
    read_register(ADDR_STATUS, status);
    check_value(64'(status), 64'h0, "STATUS long after rst_n cut a memory test");
    pulse_mbist_start();
    wait_mbist("after rst_n");
    forget_templates();
    queue_segments(after);
    run_job(after, "job after a memory test cut by rst_n");

    if (pins_probed)
      test_stuck_bits();
  endtask

  // SCAN MODE
  // Ports are not judged in scan mode, where shift scrambles the flops of a netlist.
  localparam int SCAN_PATTERNS = 3;
  localparam int SCAN_SHIFT = 48;          // clk cycles of shift per pattern
  localparam int SEARCH_CYCLES = 2000;     // into the first region's coarse search

  task automatic scan_session(string what);
    judging = 1'b0;
    job_active = 1'b0;
    expected_beats.delete();
    drop_segments();
    ready_hold = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    res_ready = 1'b0;
    scan_mode = 1'b1;
    for (int pattern = 0; pattern < SCAN_PATTERNS; pattern++) begin
      scan_en = 1'b1;
      repeat (SCAN_SHIFT) begin
        scan_in = 8'($urandom);
        @(posedge clk);
        #(DRIVE_DELAY);
      end
      scan_en = 1'b0;
      @(posedge clk);
      #(DRIVE_DELAY);
    end

    // leave through both resets, asserted while scan_mode is still high
    rst_n = 1'b0;
    presetn = 1'b0;
    #(clk_period);
    scan_mode = 1'b0;
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
    #(PRESETN_MIN_NS - RST_N_MIN_NS);
    presetn = 1'b1;
    ready_hold = 1'b0;
    judging = 1'b1;
    wait_core_ready(what);
  endtask

  task automatic test_scan();
    int job = find_job(RUN_BOARDS, 0);
    logic [31:0] status;
    longint limit;

    // in a memory test, which it abandons
    pulse_mbist_start();
    wait_mbist_busy("before scan mode");
    scan_session("scan mode in a memory test");
    check(!mbist_done, "mbist_done high after scan mode cut a memory test");
    check_value(64'(mbist_fail), 64'h0, "mbist_fail after scan mode cut a memory test");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after scan mode cut a memory test");
    forget_templates();

    // in the first coarse search of a job
    prepare_templates(job);
    configure_job(job);
    queue_segments(job);
    start_job(job);
    limit = cycle + 40000;
    while (beats_taken < BEATS && cycle < limit)
      @(posedge clk);
    check(beats_taken >= BEATS, "first region of the job cut by scan mode not taken");
    repeat (SEARCH_CYCLES) @(posedge clk);
    scan_session("scan mode in a job");
    expect_reset_values("scan mode");
    read_register(ADDR_STATUS, status);
    check_value(64'(status), 64'h0, "STATUS after scan mode");

    // the same job again, over the templates loaded before scan mode
    queue_segments(job);
    run_job(job, "job after scan mode");
  endtask

  // MACRO PINS
  // With +pins the bench is built with tb/fre_probes.sv, which binds a probe into each SRAM
  // model. That reaches inside the design, so it runs as the sign-off's extra bench, on the RTL
  // alone. A probe finds its macro by its path and reports the pins as they stand at each rising
  // clk edge, and the rules below judge them at the falling edge that follows.
  localparam int MACROS = 7;
  localparam int QUARTER = 4;              // index in mbist_fail order
  localparam int COARSE_TMPL = 6;
  localparam int ROW_PASSES = 4;           // 25 positions at seven lanes
  localparam int COARSE_PASSES = 25 * ROW_PASSES;
  localparam int QUARTER_RUN = 64;
  localparam int COEFFICIENT_WITH = 8;     // quarter word that goes out with coefficient t*64

  typedef struct packed {
    logic men;
    logic wen;
    logic ren;
    logic bist_en;
    logic [8:0] address;
  } pins_t;

  string macro_names[MACROS] = '{"u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_quarter", "u_fine_tmpl", "u_coarse_tmpl"};
  int macro_probes[MACROS] = '{default: 0};
  int macro_widths[MACROS] = '{default: 0};
  int stuck_macro = -1;                    // macro whose data output bit is forced
  pins_t macro_pins[MACROS] = '{default: '0};
  bit pins_probed = 1'b0;
  logic scan_sampled = 1'b0;
  int pin_resets = 0;

  function automatic int find_text(string text, string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return at;
    return -1;
  endfunction

  function automatic int register_macro(string path, int width);
    for (int index = 0; index < MACROS; index++)
      if (find_text(path, macro_names[index]) >= 0) begin
        macro_probes[index]++;
        macro_widths[index] = width;
        return index;
      end
    fail({"SRAM model outside the seven macros: ", path});
    return -1;
  endfunction

  function automatic void sample_macro(int index, logic men, logic wen, logic ren, logic [8:0] address, logic bist_en);
    if (index >= 0)
      macro_pins[index] = '{men: men, wen: wen, ren: ren, bist_en: bist_en, address: address};
  endfunction

  // Bits spread over the word, stuck at 0 on even macros and at 1 on odd ones
  function automatic int stuck_bit(int index);
    return (9 * index + 5) % macro_widths[index];
  endfunction

  function automatic bit stuck_value(int index);
    return index % 2 == 1;
  endfunction

  function automatic bit functional_read(pins_t pins);
    return pins.men && pins.ren && !pins.wen && !pins.bist_en;
  endfunction

  // LANE CLOCK GATES
  localparam int LANES = 7;
  localparam int FINE_LANES = 5;
  localparam int FINE_TMPL = 5;
  localparam int TEMPLATE_LEAD = 15;       // cycles from a fine pass's first bank read to its first template read

  typedef enum {LANES_FREE, LANES_ARMED, LANES_LEAD, LANES_FINE} lane_window_t;

  int lane_probes[LANES] = '{default: 0};
  logic [LANES-1:0] lane_gates = '0;
  lane_window_t lane_window = LANES_FREE;
  int lead_cycles = 0;
  int fine_searches_checked = 0;

  function automatic int register_gate(string path);
    int at = find_text(path, "g_lane[");
    int lane;
    if (at < 0)
      return -1;
    lane = path.substr(at + 7, path.len() - 1).atoi();
    if (lane >= LANES) begin
      fail({"clock gate of a lane past the last: ", path});
      return -1;
    end
    lane_probes[lane]++;
    return lane;
  endfunction

  function automatic void sample_lane(int lane, logic enable);
    lane_gates[lane] = enable;
  endfunction

  // The window opens when a coarse search ends, and the first bank read after that is cycle 1
  // of the first fine pass.
  function automatic void check_lane_gates();
    bit bank_read = 1'b0;
    pins_t fine = macro_pins[FINE_TMPL];
    for (int bank = 0; bank < 4; bank++)
      bank_read |= functional_read(macro_pins[bank]);
    if (lane_window == LANES_ARMED && bank_read) begin
      lane_window = LANES_LEAD;
      lead_cycles = 0;
    end else if (lane_window == LANES_LEAD) begin
      lead_cycles++;
      if (functional_read(fine) && fine.address[6:0] == 7'd0) begin
        check(lead_cycles == TEMPLATE_LEAD,
              $sformatf("first fine template read %0d cycles after the first bank read, expected %0d", lead_cycles, TEMPLATE_LEAD));
        lane_window = LANES_FINE;
        fine_searches_checked++;
      end
    end

    if (lane_window == LANES_LEAD)
      check(lane_gates == '0, $sformatf("lane clock gates %b enabled before the first fine template read", lane_gates));
    else if (lane_window == LANES_FINE)
      check((lane_gates >> FINE_LANES) == 0, $sformatf("lane clock gates %b enabled in a fine search", lane_gates));
  endfunction

  // QUARTER-IMAGE READS
  int quarter_run = 0;                     // reads so far in this pass
  int quarter_next = 0;
  int quarter_passes = 0;                  // full passes of this search
  bit quarter_search = 1'b0;
  int coefficient_at = 0;
  longint coarse_passes_checked = 0;
  int coarse_searches_checked = 0;


  function automatic void check_quarter_reads();
    pins_t quarter = macro_pins[QUARTER];
    pins_t coarse = macro_pins[COARSE_TMPL];
    if (functional_read(quarter)) begin
      if (quarter_run == 0) begin
        if (!quarter_search) begin
          quarter_search = 1'b1;
          quarter_passes = 0;
          lane_window = LANES_FREE;
        end
        quarter_next = 8 * (quarter_passes / ROW_PASSES);
        coefficient_at = 0;
      end
      check_value(64'(quarter.address), 64'(quarter_next), $sformatf("u_quarter address, read %0d of coarse pass %0d", quarter_run, quarter_passes));
      quarter_next = int'(quarter.address) + 1;
      quarter_run++;
      if (quarter_run == QUARTER_RUN + 1)
        fail($sformatf("u_quarter read more than %0d times in coarse pass %0d", QUARTER_RUN, quarter_passes));
    end else if (quarter_run > 0) begin
      if (quarter_run == QUARTER_RUN) begin
        check(coefficient_at == COEFFICIENT_WITH,
              $sformatf("first coefficient of coarse pass %0d read with quarter word %0d, expected %0d", quarter_passes, coefficient_at, COEFFICIENT_WITH));
        quarter_passes++;
        coarse_passes_checked++;
        if (quarter_passes == COARSE_PASSES) begin
          quarter_search = 1'b0;
          coarse_searches_checked++;
          lane_window = LANES_ARMED;
        end
      end else if (quarter_run < QUARTER_RUN) begin
        // a search stopped for a flat template
        quarter_search = 1'b0;
      end
      quarter_run = 0;
    end
    if (functional_read(coarse) && coarse.address[5:0] == 6'd0 && quarter_run > 0)
      coefficient_at = quarter_run;
  endfunction

  // SCAN MODE PINS
  longint scan_cycles_checked = 0;

  function automatic void check_scan_pins();
    foreach (macro_pins[index])
      check(!macro_pins[index].men && !macro_pins[index].bist_en,
            $sformatf("%s: A_MEN %b, A_BIST_EN %b in scan mode", macro_names[index], macro_pins[index].men, macro_pins[index].bist_en));
    scan_cycles_checked++;
  endfunction

  function automatic void check_probes();
    foreach (macro_probes[index])
      check(macro_probes[index] == int'(pins_probed), $sformatf("%0d probes found at %s", macro_probes[index], macro_names[index]));
    foreach (lane_probes[lane])
      check(lane_probes[lane] == int'(pins_probed), $sformatf("%0d probes found at the clock gate of lane %0d", lane_probes[lane], lane));
  endfunction

  always @(posedge clk)
    scan_sampled <= scan_mode;

  function automatic void clear_pin_rules();
    quarter_run = 0;
    quarter_search = 1'b0;
    lane_window = LANES_FREE;
  endfunction

  function automatic void judge_pins();
    if (scan_sampled)
      check_scan_pins();
    if (!rst_n || scan_sampled || pin_resets != core_resets) begin
      pin_resets = core_resets;
      clear_pin_rules();
    end else begin
      check_quarter_reads();
      check_lane_gates();
    end
  endfunction

  always @(negedge clk)
    if (pins_probed)
      judge_pins();

  // STUCK BITS
  task automatic test_stuck_bits();
    for (int index = 0; index < MACROS; index++) begin
      string what = $sformatf("%s bit %0d stuck at %0d", macro_names[index], stuck_bit(index), stuck_value(index));
      stuck_macro = index;
      pulse_mbist_start();
      wait_mbist(what, 7'(1 << index));
    end
    stuck_macro = -1;
    pulse_mbist_start();
    wait_mbist("no bit stuck");
    forget_templates();
  endtask

  // TURNED BOARD AFTER A CORE RESET
  // The boards run's three-slot job again, on a board turned by half a turn and a few degrees, so
  // that the measured y falls as the nominal y rises (tests/cases/turned.hex, from
  // model/gen_turned.py). Slot 0 runs alone once to time its fiducial beat from its last pixel
  // beat, and once more with rst_n pulsed RADIUS_LEAD cycles ahead of that beat, which falls
  // in the circle fit's divide for the radius. The whole board then runs after that reset.
  // Its pixels start a fixed time after the release of rst_n, so that its circle fit starts
  // at the same clk cycle after the release however the runs before it went. That cycle is 7
  // past a multiple of 22, the length of a divide, which puts the write of a divide left
  // running from before the reset between the fit's clearing of its sums and its first point.
  localparam int TURNED_WORDS = 7;         // base job, four geometry words, two transform beats
  localparam int RADIUS_LEAD = 40;
  localparam int RESTART_HOLD = 2007;      // cycles from the release of rst_n to the board's first pixel beat

  logic [63:0] turned_words [TURNED_WORDS];
  longint last_beat_cycle = 0;

  initial $readmemh({CASES, "turned.hex"}, turned_words);

  always @(posedge clk)
    if (pix_valid && pix_ready && pix_last)
      last_beat_cycle = cycle;

  function automatic void expect_beat(logic [63:0] data, bit error, bit first, bit last, bit fiducial);
    expected_beats.push_back('{data: error ? 64'h0 : data, error: error, first: first, last: last, fiducial: fiducial});
  endfunction

  // Slot 0 of the job as a one-slot job, whose transform beats fail
  task automatic start_first_slot(int job, output longint beats_before);
    configure_job(job);
    write_register(ADDR_JOB, 32'(job_word(job, 0)[47:32]) & ~32'h3);
    beats_before = beats_taken;
    pending_segments.push_back(first_segment(job));
    expect_beat(job_word(job, 6), beat_error(job, 0), 1'b1, 1'b0, 1'b1);
    expect_beat('0, 1'b1, 1'b0, 1'b0, 1'b0);
    expect_beat('0, 1'b1, 1'b0, 1'b1, 1'b0);
    result_cycles.delete();
    job_active = 1'b1;
    write_register(ADDR_CONTROL, START);
  endtask

  task automatic test_turned();
    int job = int'(turned_words[0]);
    longint beats_before;
    longint span;
    longint limit;
    longint released;
    check(turned_words[0] !== 'x && job_slots(job) == 3, {CASES, "turned.hex not read"});
    gap_percent = 0;
    ready_percent = 100;
    prepare_templates(job);

    start_first_slot(job, beats_before);
    wait_results(job, "turned board, slot 0 alone");
    check(result_cycles.size() == 3, "turned board, slot 0 alone: result count");
    span = result_cycles[0] - last_beat_cycle;
    $display("turned board, slot 0 alone: fiducial beat %0d cycles after the last pixel beat", span);
    job_active = 1'b0;
    write_register(ADDR_STATUS, DONE | FAILED);

    // rst_n in the radius divide
    start_first_slot(job, beats_before);
    limit = cycle + 40000;
    while (beats_taken < beats_before + BEATS && cycle < limit)
      @(posedge clk);
    check(beats_taken == beats_before + BEATS, "turned board, slot 0 again: region not taken");
    while (cycle < last_beat_cycle + span - RADIUS_LEAD)
      @(posedge clk);
    #1.9;
    pulse_core_reset();
    released = cycle;
    wait_core_ready("rst_n in the radius divide");

    // whole board
    configure_job(job);
    for (int slot = 0; slot < 4; slot++) begin
      logic [63:0] geometry = turned_words[1 + slot];
      write_register(slot_address(ADDR_ORIGIN, slot), {4'h0, geometry[23:12], 4'h0, geometry[11:0]});
      write_register(slot_address(ADDR_NOMINAL_X, slot), 32'(geometry[43:24]));
      write_register(slot_address(ADDR_NOMINAL_Y, slot), 32'(geometry[63:44]));
    end
    for (int slot = 0; slot < 3; slot++)
      expect_beat(job_word(job, 6 + slot), beat_error(job, slot), slot == 0, 1'b0, 1'b1);
    expect_beat(turned_words[5], 1'b0, 1'b0, 1'b0, 1'b0);
    expect_beat(turned_words[6], 1'b0, 1'b0, 1'b1, 1'b0);
    result_cycles.delete();
    job_active = 1'b1;
    write_register(ADDR_CONTROL, START);
    check(cycle < released + RESTART_HOLD, "turned board after rst_n: started too late for its pixel beats");
    while (cycle < released + RESTART_HOLD)
      @(posedge clk);
    #(DRIVE_DELAY);
    check(pix_ready, "turned board after rst_n: pix_ready low in the hunt");
    queue_segments(job);
    wait_results(job, "turned board after rst_n");
    finish_job(job, "turned board after rst_n");
  endtask

  // INGEST ENDS
  // The jobs of run ENDS share one stream at full rate with res_ready high. Their ingests end on
  // a board mark in slot 1's hunt, on the next board's mark inside the last region, on an early
  // pix_last in the last region, on a board's last beat, and on the next board's mark at beat 1
  // of slot 0, which slot 1 then begins with. The job after each measures what follows the
  // end, so a beat kept from it must reach that job whole.
  task automatic test_ends();
    int count = jobs_in_run(RUN_ENDS);
    check(count > 0, $sformatf("run %0d has no jobs in %sends.hex", RUN_ENDS, CASES));
    gap_percent = 0;
    ready_percent = 100;
    for (int position = 0; position < count; position++)
      queue_segments(find_job(RUN_ENDS, position));
    for (int position = 0; position < count; position++) begin
      int job = find_job(RUN_ENDS, position);
      string what = $sformatf("ends job %0d", position);
      closing_segment = closing_segments[job];
      closing_beat = closing_beats[job];
      run_job(job, what);
      check(closing_segment < 0, $sformatf("%s: beat %0d of segment %0d, which ends its ingest, was not taken", what,
                                           closing_beats[job], closing_segments[job]));
    end
    closing_segment = -1;
    ingest_closed = 1'b0;
  endtask

  // CORE RESET AT A CLK PHASE
  // rst_n falls at a fraction of the clk period after a rising edge, away from both edges.
  localparam real CUT_PHASES[2] = '{0.3, 0.7};

  task automatic cut_at(realtime edge_time, real phase);
    realtime fall_at = edge_time + phase * clk_period;
    check(fall_at > $realtime, $sformatf("rst_n due at %0.3f ns, already past", fall_at));
    #(fall_at - $realtime);
    pulse_core_reset();
  endtask

  // TEMPLATE WRITE CUT BY rst_n
  // rst_n falls at each phase of each clk cycle, from the one in which PSEL of a template write
  // rises to the cycle after the core writes the macro, and is held for its minimum length. The
  // write must leave its word whole, old or new, and must reach no word at an address with some
  // of its bits cleared: those of the entries that differ from the written one in one address
  // bit, and of entry 0. They are seeded once, with values that no write of the sweep carries.
  // The core's reset follows rst_n by three clk edges, so the first cut that leaves the new
  // value falls three cycles before the macro write, and the sweep ends WRITE_MARGIN cycles
  // after that cut.
  localparam int WRITE_MARGIN = 5;

  function automatic logic [31:0] template_read(bit coarse, logic [31:0] value);
    return coarse ? {{16{value[15]}}, value[15:0]} : value;
  endfunction

  task automatic cut_template_write(bit coarse);
    string what = coarse ? "COARSE write cut by rst_n" : "FINE write cut by rst_n";
    int entry = coarse ? 255 : 511;
    int address_bits = coarse ? 8 : 9;
    logic [13:0] target = coarse ? coarse_address(entry) : fine_address(2 * entry + 1);
    logic [13:0] others[$];
    logic [31:0] seeds[$];
    int length;
    int okay = 0;
    int refused = 0;
    int first_new = -1;

    for (int bit_index = 0; bit_index <= address_bits; bit_index++) begin
      int other = bit_index < address_bits ? entry ^ (1 << bit_index) : 0;
      others.push_back(coarse ? coarse_address(other) : fine_address(2 * other + 1));
      seeds.push_back(coarse ? 32'h0000_3C00 | 32'(bit_index) : 32'h3C5A_0000 | 32'(bit_index));
      write_register(others[bit_index], seeds[bit_index]);
    end
    measure_access(target, length);

    for (int offset = 0; offset <= length + 1 && (first_new < 0 || offset <= first_new + WRITE_MARGIN); offset++)
      foreach (CUT_PHASES[phase]) begin
        string where = $sformatf("%s in cycle %0d at %0.1f of the period", what, offset, CUT_PHASES[phase]);
        logic [31:0] old_value = (coarse ? 32'h0000_0F00 : 32'h0F1E_0000) | 32'(2 * offset + phase);
        logic [31:0] new_value = (coarse ? 32'h0000_7000 : 32'hA05B_0000) | 32'(2 * offset + phase);
        logic [31:0] rdata;
        logic [31:0] after;
        bit error;
        bit done;
        write_register(target, old_value);
        @(posedge pclk);
        fork
          apb_transfer(1'b1, target, new_value, rdata, error, done);
          begin
            // PSEL rises on the next pclk edge; the sweep counts clk cycles from the one it rises in
            realtime psel_at = $realtime + PCLK_PERIOD + DRIVE_DELAY;
            realtime cycle_start = clk_edge_at + $floor((psel_at - clk_edge_at) / clk_period) * clk_period;
            cut_at(cycle_start + offset * clk_period, CUT_PHASES[phase]);
          end
        join
        check(done, {where, ": access not completed"});
        wait_core_ready(where);
        read_register(target, after);
        if (after == template_read(coarse, new_value)) begin
          if (first_new < 0)
            first_new = offset;
        end else begin
          check_value(64'(after), 64'(template_read(coarse, old_value)),
                      $sformatf("%s: word neither old %h nor new %h", where, old_value, new_value));
        end
        if (!error) begin
          okay++;
          check_value(64'(after), 64'(template_read(coarse, new_value)), {where, ": OKAY without effect"});
        end else begin
          refused++;
        end
        foreach (others[index])
          expect_register(others[index], template_read(coarse, seeds[index]), {where, ": word at a cleared address"});
      end
    forget_templates();
    check(first_new >= 0, {what, ": no cut left the new value"});
    $display("%s: %0d cuts in a %0d-cycle access, %0d OKAY, %0d PSLVERR, new value from cycle %0d", what,
             okay + refused, length, okay, refused, first_new);
  endtask

  task automatic test_template_cut();
    cut_template_write(1'b0);
    cut_template_write(1'b1);
  endtask

  // CORE RESET AT THE PORTS
  // rst_n falls while a result beat waits with res_ready low, while one is offered with
  // res_ready high, and while pixels stream at full rate. The result checker holds the ports to
  // the clear edge. The stream must keep going up to that edge, and once it is closed no beat
  // may be taken until the next START. A job runs to its end after each reset. The jobs fail
  // at once on a flat coarse template, which gives their result beats soon after the region.
  localparam int HELD_CYCLES = 6;          // cycles a result beat waits before the reset
  localparam int STREAM_BEATS = 600;       // region beats taken before the reset

  task automatic wait_offered_beat(string what);
    longint limit = cycle + 40000;
    do begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end while (!res_valid && cycle < limit);
    check(res_valid, {what, ": no result beat offered"});
  endtask

  task automatic test_reset_ports();
    int cut = find_job(RUN_RESETS, 2);
    int after = find_job(RUN_RESETS, 3);
    longint taken;
    gap_percent = 0;
    ready_percent = 100;
    prepare_templates(cut);
    configure_job(cut);

    // result beat held with res_ready low
    queue_segments(cut);
    @(posedge clk);
    #(DRIVE_DELAY);
    ready_hold = 1'b1;
    res_ready = 1'b0;
    start_job(cut);
    wait_offered_beat("held result beat");
    repeat (HELD_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    cut_at(clk_edge_at, CUT_PHASES[1]);
    ready_hold = 1'b0;
    wait_core_ready("rst_n on a held result beat");
    queue_segments(after);
    run_job(after, "job after rst_n on a held result beat");

    // result beat offered with res_ready high
    configure_job(cut);
    queue_segments(cut);
    start_job(cut);
    wait_offered_beat("offered result beat");
    cut_at(clk_edge_at, CUT_PHASES[0]);
    wait_core_ready("rst_n on an offered result beat");
    queue_segments(after);
    run_job(after, "job after rst_n on an offered result beat");

    // pixels at full rate
    configure_job(cut);
    queue_segments(cut);
    start_job(cut);
    taken = beats_taken;
    while (beats_taken < taken + STREAM_BEATS)
      @(posedge clk);
    #(DRIVE_DELAY);
    taken = beats_taken;
    cut_at(clk_edge_at, CUT_PHASES[0]);
    check(beats_taken - taken == PORT_CLEAR_EDGE,
          $sformatf("%0d beats taken from the fall of rst_n, expected one at each edge up to clk edge %0d", beats_taken - taken,
                    PORT_CLEAR_EDGE));
    ingest_closed = 1'b1;
    closed_cycle = cycle;
    wait_core_ready("rst_n in a full-rate region");
    queue_segments(after);
    run_job(after, "job after rst_n in a full-rate region");
  endtask

  // WATCHDOG
  longint progress_cycle = 0;
  longint progress_count = 0;

  always @(posedge clk) begin
    if (beats_taken + results_taken + apb_transfers != progress_count) begin
      progress_count = beats_taken + results_taken + apb_transfers;
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > 150000) begin
      fail("watchdog: no pixel, result or APB transfer in 150000 cycles");
      stop_bench();
    end
    if ($realtime > 20.0e6) begin
      fail("watchdog: 20 ms of simulated time");
      stop_bench();
    end
  end

  // "+test=A,B" runs A and then B
  function automatic void split_tests(string text, ref string names[$]);
    int first = 0;
    for (int at = 0; at <= text.len(); at++)
      if (at == text.len() || text.substr(at, at) == ",") begin
        names.push_back(text.substr(first, at - 1));
        first = at + 1;
      end
  endfunction

  // MAIN
  initial begin
    int seed = 1;
    string tests[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    pins_probed = $test$plusargs("pins");
    void'($urandom(seed));
    apb_idle();

    // both resets from the random start state, asserted after time 0 so that their edges act
    #0.5;
    pulse_both_resets();
    judging = 1'b1;
    check(job_words[0] != 0, {CASES, "jobs.hex not read"});
    check_probes();
    wait_core_ready("power-on reset");

    split_tests(test_name, tests);
    foreach (tests[index])
      case (tests[index])
        "workload": test_workload();
        "boards": run_jobs(RUN_BOARDS);
        "stalls": test_stalls(seed);
        "apb": test_apb();
        "resets": test_resets();
        "framing": run_jobs(RUN_FRAMING);
        "degenerate": run_jobs(RUN_DEGENERATE);
        "limits": run_jobs(RUN_LIMITS);
        "mbist": test_mbist();
        "scan": test_scan();
        "score_min": test_score_min();
        "score_failed": test_score_failed();
        "turned": test_turned();
        "tiled": test_tiled();
        "tiled_boards": test_tiled_boards();
        "apb_release": test_apb_release();
        "reset_access": test_reset_access();
        "ends": test_ends();
        "template_cut": test_template_cut();
        "reset_ports": test_reset_ports();
        default: fail($sformatf("unknown test '%s'", tests[index]));
      endcase

    repeat (100) @(posedge clk);
    check(expected_beats.size() == 0, "result beats outstanding at the end");
    if (slowest_region > 0)
      $display("slowest region at full rate: %0d cycles", slowest_region);
    if (pins_probed)
      $display("u_quarter reads checked in %0d coarse passes, %0d whole searches; lane gates in %0d fine searches; macro enables in %0d scan cycles",
               coarse_passes_checked, coarse_searches_checked, fine_searches_checked, scan_cycles_checked);
    stop_bench();
  end

endmodule
