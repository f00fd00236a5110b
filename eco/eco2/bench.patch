--- a/tb/fre_tb.sv
+++ b/tb/fre_tb.sv
@@ -1,8 +1,9 @@
 module fre_tb;
 
   // RUN CODES AND CASE FILES
-  // These follow model/gen_cases.py, which writes tests/cases/.
-  localparam string CASES = "tests/cases/";
+  // These follow model/gen_cases.py. The cases are read from the ECO's patched copy of the
+  // sources, which the bench finds from the project root.
+  localparam string CASES = "build/eco2/src/tests/cases/";
   localparam int RUN_WORKLOAD = 1;
   localparam int RUN_BOARDS = 2;
   localparam int RUN_STALLS = 3;
@@ -13,6 +14,7 @@
   localparam int RUN_MBIST = 8;
   localparam int RUN_LIMITS = 9;
   localparam int RUN_SCORE_MIN = 10;
+  localparam int RUN_SCORE_FAILED = 11;
 
   localparam int BEATS = 2048;
   localparam int JOB_WORDS = 12;
@@ -45,6 +47,7 @@
   localparam logic [31:0] DONE = 32'h2;
   localparam logic [31:0] FAILED = 32'h4;
   localparam logic [31:0] MBIST_BUSY = 32'h8;
+  localparam logic [31:0] SCORE_FAILED = 32'h10;
 
   localparam real PCLK_PERIOD = 20.0;
   localparam real RST_N_MIN_NS = 80.0;
@@ -181,16 +184,19 @@
   logic [63:0] segment_words [MAX_SEGMENTS];
   logic [63:0] job_words [MAX_JOBS * JOB_WORDS];
   int score_min_words [MAX_JOBS];          // one threshold a job, in job order
+  int score_failed_words [MAX_JOBS];       // slots that fail on their score, a mask a job
 
   initial begin
     foreach (segment_words[index]) segment_words[index] = '0;
     foreach (job_words[index]) job_words[index] = '0;
     foreach (score_min_words[index]) score_min_words[index] = -1;
+    foreach (score_failed_words[index]) score_failed_words[index] = -1;
     $readmemh({CASES, "regions.hex"}, region_words);
     $readmemh({CASES, "templates.hex"}, template_words);
     $readmemh({CASES, "segments.hex"}, segment_words);
     $readmemh({CASES, "jobs.hex"}, job_words);
     $readmemh({CASES, "score_min.hex"}, score_min_words);
+    $readmemh({CASES, "score_failed.hex"}, score_failed_words);
   end
 
   function automatic logic [63:0] job_word(int job, int index);
@@ -228,6 +234,12 @@
     return 32'(score_min_words[job]) & 32'h0000_FFFF;
   endfunction
 
+  function automatic bit job_score_failed(int job);
+    check(score_failed_words[job] >= 0 && score_failed_words[job] <= 4'hF,
+          $sformatf("no SCORE_FAILED for job %0d in %sscore_failed.hex", job, CASES));
+    return score_failed_words[job] > 0;
+  endfunction
+
   function automatic int find_job(int run, int position);
     for (int job = 0; job < MAX_JOBS; job++)
       if (job_word(job, 0)[7:0] == 8'(run) && job_word(job, 0)[15:8] == 8'(position))
@@ -254,6 +266,7 @@
   longint region_start_cycle [MAX_SEGMENTS];
   longint region_begun = 0;
   bit region_slowed = 1'b1;                // a source gap or a held result since beat 0
+  bit last_beat_held = 1'b0;               // the last beat of a region waits for its release
 
   function automatic int segment_beats(int segment);
     return int'(segment_words[segment][27:16]);
@@ -283,6 +296,10 @@
     return segment_words[segment][7:0] == 8'd0;
   endfunction
 
+  function automatic bit beat_held(int segment, int beat);
+    return last_beat_held && is_region(segment) && beat == segment_beats(segment) - 1;
+  endfunction
+
   always @(posedge clk) begin
     logic [65:0] beat;
     if (pix_valid && pix_ready) begin
@@ -301,7 +318,8 @@
         current_segment = pending_segments.pop_front();
         current_beat = 0;
       end
-      if (current_segment >= 0 && int'($urandom_range(99, 0)) >= gap_percent) begin
+      if (current_segment >= 0 && !beat_held(current_segment, current_beat) &&
+          int'($urandom_range(99, 0)) >= gap_percent) begin
         beat = segment_beat(current_segment, current_beat);
         pix_valid <= 1'b1;
         pix_data <= beat[63:0];
@@ -640,17 +658,30 @@
   endtask
 
   // JOBS
-  task automatic configure_job(int job);
+  typedef struct {
+    logic [13:0] address;
+    logic [31:0] data;
+    string name;
+  } setting_t;
+
+  function automatic void job_settings(int job, ref setting_t settings[$]);
     logic [63:0] header = job_word(job, 0);
-    write_register(ADDR_JOB, 32'(header[47:32]));
-    write_register(ADDR_EDGE_MIN, 32'(header[63:48]));
-    write_register(ADDR_SCORE_MIN, job_score_min(job));
+    settings = '{'{ADDR_JOB, 32'(header[47:32]), "JOB"}, '{ADDR_EDGE_MIN, 32'(header[63:48]), "EDGE_MIN"},
+                 '{ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN"}};
     for (int slot = 0; slot < 4; slot++) begin
       logic [63:0] geometry = job_word(job, 2 + slot);
-      write_register(slot_address(ADDR_ORIGIN, slot), {4'h0, geometry[23:12], 4'h0, geometry[11:0]});
-      write_register(slot_address(ADDR_NOMINAL_X, slot), 32'(geometry[43:24]));
-      write_register(slot_address(ADDR_NOMINAL_Y, slot), 32'(geometry[63:44]));
+      settings.push_back('{slot_address(ADDR_ORIGIN, slot), {4'h0, geometry[23:12], 4'h0, geometry[11:0]},
+                           $sformatf("ORIGIN(%0d)", slot)});
+      settings.push_back('{slot_address(ADDR_NOMINAL_X, slot), 32'(geometry[43:24]), $sformatf("NOMINAL_X(%0d)", slot)});
+      settings.push_back('{slot_address(ADDR_NOMINAL_Y, slot), 32'(geometry[63:44]), $sformatf("NOMINAL_Y(%0d)", slot)});
     end
+  endfunction
+
+  task automatic configure_job(int job);
+    setting_t settings[$];
+    job_settings(job, settings);
+    foreach (settings[index])
+      write_register(settings[index].address, settings[index].data);
   endtask
 
   function automatic void expect_results(int job);
@@ -681,15 +712,22 @@
     repeat (2) @(posedge clk);
   endtask
 
+  // SCORE_FAILED is cleared on its own, after DONE and FAILED, which must leave it.
   task automatic finish_job(int job, string what);
     logic [31:0] status;
+    logic [31:0] score_failed = job_score_failed(job) ? SCORE_FAILED : 32'h0;
     read_register(ADDR_STATUS, status);
     check_value(64'(status & (BUSY | DONE | FAILED)), 64'(DONE | (job_fails(job) ? FAILED : 0)), {"STATUS after ", what});
+    check_value(64'(status & SCORE_FAILED), 64'(score_failed), {"SCORE_FAILED after ", what});
     job_active = 1'b0;
     $display("%s: %0d result beats checked, STATUS %h", what, job_slots(job) + 2, status);
     write_register(ADDR_STATUS, DONE | FAILED);
     read_register(ADDR_STATUS, status);
-    check_value(64'(status & (BUSY | DONE | FAILED)), 64'h0, {"STATUS after clearing ", what});
+    check_value(64'(status & (BUSY | DONE | FAILED | SCORE_FAILED)), 64'(score_failed), {"STATUS after clearing ", what});
+    if (score_failed != 0) begin
+      write_register(ADDR_STATUS, SCORE_FAILED);
+      expect_register(ADDR_STATUS, 32'h0, {"STATUS after clearing SCORE_FAILED of ", what});
+    end
   endtask
 
   task automatic run_job(int job, string what);
@@ -1094,20 +1132,24 @@
   endtask
 
   // The first access that the core answers after a core reset must already read the reset value.
-  task automatic expect_score_min_reset(string what);
+  task automatic expect_first_answer(logic [13:0] address, logic [31:0] expected, string register_name, string what);
     logic [31:0] data;
     bit error;
     bit done;
     for (int attempt = 0; attempt < 100; attempt++) begin
-      apb_transfer(1'b0, ADDR_SCORE_MIN, '0, data, error, done);
+      apb_transfer(1'b0, address, '0, data, error, done);
       if (done && !error) begin
-        check_value(64'(data), 64'(SCORE_MIN_RESET), $sformatf("SCORE_MIN in the first access answered after %s", what));
+        check_value(64'(data), 64'(expected), $sformatf("%s in the first access answered after %s", register_name, what));
         return;
       end
     end
     fail($sformatf("APB still answers PSLVERR long after %s", what));
   endtask
 
+  task automatic expect_score_min_reset(string what);
+    expect_first_answer(ADDR_SCORE_MIN, SCORE_MIN_RESET, "SCORE_MIN", what);
+  endtask
+
   task automatic test_resets();
     int cut = find_job(RUN_RESETS, 0);
     int restart = find_job(RUN_RESETS, 1);
@@ -1279,6 +1321,232 @@
       run_job(find_job(RUN_SCORE_MIN, position), $sformatf("score_min job %0d", position));
   endtask
 
+  // SCORE_FAILED
+  // Job 0 of the run fails its one slot on its score, and job 1 its first slot ahead of a
+  // passing one. Jobs 2 to 4 run at a positive SCORE_MIN, and no slot of theirs fails on its
+  // score.
+  string score_failed_jobs[5] = '{"job failed on its score", "job with its first slot failed on its score",
+                                  "job with flat templates", "job with a framing error and a failed circle fit",
+                                  "job with no failure"};
+
+  task automatic expect_settings(int job, string what);
+    setting_t settings[$];
+    job_settings(job, settings);
+    expect_register(ADDR_ID, ID_VALUE, {"ID ", what});
+    foreach (settings[index])
+      expect_register(settings[index].address, settings[index].data, {settings[index].name, " ", what});
+  endtask
+
+  // A job run to its last beat, with STATUS left as the job set it.
+  task automatic run_to_end(int job, logic [31:0] control = START);
+    string what = score_failed_jobs[job_word(job, 0)[15:8]];
+    prepare_templates(job);
+    configure_job(job);
+    queue_segments(job);
+    start_job(job, control);
+    wait_results(job, what);
+    job_active = 1'b0;
+    expect_register(ADDR_STATUS, DONE | FAILED | SCORE_FAILED, {"STATUS after a ", what});
+  endtask
+
+  task automatic wait_first_result(string what);
+    longint taken = results_taken;
+    longint limit = cycle + 60000;
+    while (results_taken == taken && cycle < limit)
+      @(posedge clk);
+    check(results_taken > taken, {what, ": no result beat"});
+  endtask
+
+  task automatic test_score_failed();
+    int failing = find_job(RUN_SCORE_FAILED, 0);
+    int first_failing = find_job(RUN_SCORE_FAILED, 1);
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+
+    // other failures, and none
+    for (int position = 2; position < 5; position++) begin
+      int job = find_job(RUN_SCORE_FAILED, position);
+      queue_segments(job);
+      run_job(job, score_failed_jobs[position]);
+    end
+
+    // set by the failed score; a W1C of DONE and FAILED and writes of 0 keep it
+    run_to_end(failing, START | IRQ_ENABLE);
+    repeat (8) @(posedge pclk);
+    check(apb_irq, "apb_irq low after DONE with IRQ_ENABLE");
+    apb_transfer(1'b1, ADDR_STATUS, DONE | FAILED, rdata, error, done);
+    check(done && !error, $sformatf("W1C of DONE and FAILED: done %b, pslverr %b", done, error));
+    check_value(64'(rdata), 64'(DONE | FAILED), "data of a STATUS write with SCORE_FAILED set");
+    expect_register(ADDR_STATUS, SCORE_FAILED, "STATUS after a W1C of DONE and FAILED");
+    repeat (8) @(posedge pclk);
+    check(!apb_irq, "apb_irq high with only SCORE_FAILED set");
+    expect_settings(failing, "with SCORE_FAILED set");
+    expect_register(ADDR_CONTROL, IRQ_ENABLE, "CONTROL with SCORE_FAILED set");
+    write_register(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_STATUS, SCORE_FAILED, "STATUS after a write of 0");
+    write_register(ADDR_STATUS, ~SCORE_FAILED);
+    expect_register(ADDR_STATUS, SCORE_FAILED, "STATUS after a write of 0 to SCORE_FAILED alone");
+
+    // kept through presetn alone
+    #1.3;
+    pulse_apb_reset();
+    apb_transfer(1'b0, ADDR_STATUS, '0, rdata, error, done);
+    check(done && !error, "first access after presetn alone");
+    check_value(64'(rdata), 64'(SCORE_FAILED), "STATUS after presetn alone");
+
+    // cleared by START, and seen in the job once its failed fiducial is out
+    prepare_templates(first_failing);
+    configure_job(first_failing);
+    queue_segments(first_failing);
+    start_job(first_failing, START | IRQ_ENABLE);
+    expect_register(ADDR_STATUS, BUSY, "STATUS after START over SCORE_FAILED");
+    wait_first_result(score_failed_jobs[1]);
+    expect_register(ADDR_STATUS, BUSY | SCORE_FAILED, "STATUS in a job after its failed fiducial");
+    check(!apb_irq, "apb_irq high in a job with SCORE_FAILED set");
+    write_register(ADDR_STATUS, SCORE_FAILED);
+    expect_register(ADDR_STATUS, BUSY, "STATUS after a W1C of SCORE_FAILED in a job");
+    wait_results(first_failing, score_failed_jobs[1]);
+    job_active = 1'b0;
+    expect_register(ADDR_STATUS, DONE | FAILED, "STATUS after a passing slot that followed the W1C");
+    write_register(ADDR_STATUS, DONE | FAILED);
+    write_register(ADDR_CONTROL, 32'h0);
+
+    // cleared by rst_n alone
+    run_to_end(failing);
+    #2.1;
+    pulse_core_reset();
+    expect_first_answer(ADDR_STATUS, 32'h0, "STATUS", "rst_n alone with SCORE_FAILED set");
+
+    sweep_score_failed(failing);
+  endtask
+
+  // SCORE_FAILED AGAINST A STATUS ACCESS
+  // The last beat of the job's region is held, and released on a clk edge counted back from the
+  // pclk edge on which the bridge takes a STATUS access, by the cycles from a release to the
+  // fiducial's beat that a first job measures. The access lands on the third clk edge after that
+  // pclk edge, and SCORE_FAILED sets one edge before the beat reaches the port, so the two meet
+  // at offset SET_LEAD. A W1C must keep the bit up to there and clear it after it, and a read
+  // must return it only after it, so the two answers differ at every offset. The reads that land
+  // before the set are still open when it comes, and must return the bit as it was when they
+  // landed.
+  localparam int SET_OFFSETS = 7;
+  localparam int SET_LEAD = 4;
+  localparam int SET_MARGIN = 40;          // clk cycles from the first pclk edge to the earliest release
+
+  task automatic hold_last_beat(int job, string what);
+    longint first = beats_taken;
+    longint limit = cycle + 40000;
+    queue_segments(job);
+    last_beat_held = 1'b1;
+    start_job(job);
+    while (beats_taken < first + BEATS - 1 && cycle < limit)
+      @(posedge clk);
+    repeat (SET_MARGIN) @(posedge clk);
+    check(beats_taken == first + BEATS - 1, $sformatf("%s: %0d beats taken ahead of the held one", what, beats_taken - first));
+  endtask
+
+  task automatic release_last_beat(output longint released);
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    last_beat_held = 1'b0;
+    released = cycle;
+  endtask
+
+  task automatic wait_fiducial_beat(longint released, output longint span);
+    longint limit = cycle + 40000;
+    do
+      @(negedge clk);
+    while (!res_valid && cycle < limit);
+    check(res_valid, "no fiducial beat after the held beat was released");
+    span = cycle - released;
+  endtask
+
+  task automatic measure_release(int job, output longint span, output real period);
+    string what = "SCORE_FAILED against a STATUS access, first job";
+    real edge_time;
+    longint released;
+    hold_last_beat(job, what);
+    @(posedge clk);
+    edge_time = $realtime;
+    @(posedge clk);
+    period = $realtime - edge_time;
+    release_last_beat(released);
+    wait_fiducial_beat(released, span);
+    wait_results(job, what);
+    finish_job(job, what);
+  endtask
+
+  // Returns SCORE_FAILED as the read returned it, or as the W1C left it.
+  task automatic score_failed_against(int job, bit write, int offset, longint span, real period, int anchor,
+                                      output bit result);
+    string what = $sformatf("%s of STATUS against the set of SCORE_FAILED, offset %0d", write ? "W1C" : "read", offset);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    bit error;
+    bit done;
+    longint released;
+    longint seen_span;
+    hold_last_beat(job, what);
+    // Both branches start on the same pclk edge. The access raises PSEL on the edge after the
+    // anchor, and the bridge takes it on the next one.
+    @(posedge pclk);
+    fork
+      begin
+        repeat (anchor) @(posedge pclk);
+        apb_transfer(write, ADDR_STATUS, SCORE_FAILED, rdata, error, done);
+      end
+      begin
+        #((anchor + 2) * PCLK_PERIOD + (SET_LEAD - offset + 3 - span) * period);
+        release_last_beat(released);
+        wait_fiducial_beat(released, seen_span);
+        check(seen_span == span, $sformatf("%s: fiducial beat %0d cycles after the release, %0d in the first job",
+                                           what, seen_span, span));
+      end
+    join
+    check(done && !error, $sformatf("%s: done %b, pslverr %b", what, done, error));
+    check_value(64'(write ? rdata : rdata & ~SCORE_FAILED), 64'(BUSY), {what, ": data of the access"});
+    wait_results(job, what);
+    job_active = 1'b0;
+    read_register(ADDR_STATUS, status);
+    check_value(64'(status & ~SCORE_FAILED), 64'(DONE | FAILED), what);
+    result = write ? status[4] : rdata[4];
+    write_register(ADDR_STATUS, DONE | FAILED | SCORE_FAILED);
+  endtask
+
+  task automatic sweep_score_failed(int job);
+    longint span;
+    real period;
+    int anchor;
+    bit kept[SET_OFFSETS];
+    bit seen[SET_OFFSETS];
+    int first_clear = SET_OFFSETS;
+    int first_seen = SET_OFFSETS;
+    prepare_templates(job);
+    configure_job(job);
+    measure_release(job, span, period);
+    anchor = int'($ceil((span + SET_LEAD + SET_MARGIN) * period / PCLK_PERIOD));
+    for (int offset = 0; offset < SET_OFFSETS; offset++) begin
+      score_failed_against(job, 1'b1, offset, span, period, anchor, kept[offset]);
+      score_failed_against(job, 1'b0, offset, span, period, anchor, seen[offset]);
+      if (kept[offset] && seen[offset])
+        fail($sformatf("STATUS read held across the set of SCORE_FAILED returned it, offset %0d", offset));
+      if (!kept[offset] && !seen[offset])
+        fail($sformatf("W1C of SCORE_FAILED in the cycle of its set cleared it, offset %0d", offset));
+      if (!kept[offset] && first_clear == SET_OFFSETS)
+        first_clear = offset;
+      if (seen[offset] && first_seen == SET_OFFSETS)
+        first_seen = offset;
+    end
+    check(first_clear == SET_LEAD + 1,
+          $sformatf("W1C of SCORE_FAILED: kept up to offset %0d, expected %0d where the set meets the write", first_clear - 1, SET_LEAD));
+    check(first_seen == SET_LEAD + 1,
+          $sformatf("read of STATUS: SCORE_FAILED returned from offset %0d, expected %0d", first_seen, SET_LEAD + 1));
+    $display("SCORE_FAILED against a STATUS access: a W1C keeps it up to offset %0d, a read returns it from offset %0d, of %0d",
+             first_clear - 1, first_seen, SET_OFFSETS);
+  endtask
+
+
   // MBIST
   localparam int MARCH_CYCLES = 5200;      // one March C- over 512 words, with margin
   localparam int DONE_FALL_CYCLES = 4;     // two synchroniser flops and the edge detector
@@ -1810,9 +2078,20 @@
     end
   end
 
+  // "+test=A,B" runs A and then B
+  function automatic void split_tests(string text, ref string names[$]);
+    int first = 0;
+    for (int at = 0; at <= text.len(); at++)
+      if (at == text.len() || text.substr(at, at) == ",") begin
+        names.push_back(text.substr(first, at - 1));
+        first = at + 1;
+      end
+  endfunction
+
   // MAIN
   initial begin
     int seed = 1;
+    string tests[$];
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     pins_probed = $test$plusargs("pins");
@@ -1827,20 +2106,23 @@
     check_probes();
     wait_core_ready("power-on reset");
 
-    case (test_name)
-      "workload": test_workload();
-      "boards": run_jobs(RUN_BOARDS);
-      "stalls": test_stalls(seed);
-      "apb": test_apb();
-      "resets": test_resets();
-      "framing": run_jobs(RUN_FRAMING);
-      "degenerate": run_jobs(RUN_DEGENERATE);
-      "limits": run_jobs(RUN_LIMITS);
-      "mbist": test_mbist();
-      "scan": test_scan();
-      "score_min": test_score_min();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    split_tests(test_name, tests);
+    foreach (tests[index])
+      case (tests[index])
+        "workload": test_workload();
+        "boards": run_jobs(RUN_BOARDS);
+        "stalls": test_stalls(seed);
+        "apb": test_apb();
+        "resets": test_resets();
+        "framing": run_jobs(RUN_FRAMING);
+        "degenerate": run_jobs(RUN_DEGENERATE);
+        "limits": run_jobs(RUN_LIMITS);
+        "mbist": test_mbist();
+        "scan": test_scan();
+        "score_min": test_score_min();
+        "score_failed": test_score_failed();
+        default: fail($sformatf("unknown test '%s'", tests[index]));
+      endcase
 
     repeat (100) @(posedge clk);
     check(expected_beats.size() == 0, "result beats outstanding at the end");
--- a/tb/fre_cases_pkg.sv
+++ b/tb/fre_cases_pkg.sv
@@ -1,7 +1,7 @@
-// Case data of tests/cases/, in the layout that model/gen_cases.py writes.
+// Case data of the ECO's patched copy of tests/cases/, in the layout that model/gen_cases.py writes.
 package fre_cases_pkg;
 
-  localparam string CASES = "tests/cases/";
+  localparam string CASES = "build/eco2/src/tests/cases/";
   localparam int RUN_SCORE_MIN = 10;
   localparam int BEATS = 2048;
   localparam int JOB_WORDS = 12;
@@ -27,12 +27,14 @@
   localparam logic [31:0] BUSY = 32'h1;     // STATUS bits
   localparam logic [31:0] DONE = 32'h2;
   localparam logic [31:0] FAILED = 32'h4;
+  localparam logic [31:0] SCORE_FAILED = 32'h10;
 
   logic [63:0] region_words [MAX_REGIONS * BEATS];
   logic [31:0] template_words [4 * TEMPLATE_WORDS];
   logic [63:0] segment_words [MAX_SEGMENTS];
   logic [63:0] job_words [MAX_JOBS * JOB_WORDS];
   logic [15:0] score_min_words [MAX_JOBS];
+  logic [3:0] score_failed_words [MAX_JOBS];
 
   function automatic void read_cases();
     $readmemh({CASES, "regions.hex"}, region_words);
@@ -40,6 +42,7 @@
     $readmemh({CASES, "segments.hex"}, segment_words);
     $readmemh({CASES, "jobs.hex"}, job_words);
     $readmemh({CASES, "score_min.hex"}, score_min_words);
+    $readmemh({CASES, "score_failed.hex"}, score_failed_words);
   endfunction
 
   // JOBS
@@ -53,6 +56,7 @@
     int segments;
     logic [23:0] codes;                    // fine and coarse code of each template type
     logic [7:0] beat_errors;
+    logic [3:0] score_failures;            // slots that fail on their score
   } job_t;
 
   // index is -1 when the run has no job at that position.
@@ -72,6 +76,7 @@
         job.segments = int'(layout[31:16]);
         job.codes = layout[55:32];
         job.beat_errors = layout[63:56];
+        job.score_failures = score_failed_words[index];
         break;
       end
     end
--- a/tb/fre_score_tb.sv
+++ b/tb/fre_score_tb.sv
@@ -83,6 +83,7 @@
     job_t job = find_job(RUN_SCORE_MIN, position);
     check(job.index >= 0, $sformatf("no job %0d of run %0d in %sjobs.hex", position, RUN_SCORE_MIN, CASES));
     check(!$isunknown(job.score_min), $sformatf("no SCORE_MIN for job %0d in %sscore_min.hex", job.index, CASES));
+    check(!$isunknown(job.score_failures), $sformatf("no SCORE_FAILED for job %0d in %sscore_failed.hex", job.index, CASES));
     return job;
   endfunction
 
@@ -315,8 +316,9 @@
 
   task automatic finish_job(job_t job, string what);
     wait_results(what);
-    expect_register(ADDR_STATUS, DONE | (job.beat_errors != 0 ? FAILED : 0), {"STATUS after ", what});
-    write_register(ADDR_STATUS, DONE | FAILED);
+    expect_register(ADDR_STATUS, DONE | (job.beat_errors != 0 ? FAILED : 0) | (job.score_failures != 0 ? SCORE_FAILED : 0),
+                    {"STATUS after ", what});
+    write_register(ADDR_STATUS, DONE | FAILED | SCORE_FAILED);
     $display("%s: %0d result beats checked", what, job.slots + 2);
   endtask
 
