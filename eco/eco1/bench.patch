diff -ruN a/tb/fre_tb.sv b/tb/fre_tb.sv
--- a/tb/fre_tb.sv	2026-12-24 14:28:17.922232221 +0000
+++ b/tb/fre_tb.sv	2026-12-24 14:33:14.679362984 +0000
@@ -1,7 +1,9 @@
 module fre_tb;
 
   // RUN CODES AND CASE FILES
-  // These follow model/gen_cases.py, which writes tests/cases/.
+  // These follow model/gen_cases.py. The cases are read from the ECO's patched copy of the
+  // sources, which the bench finds from the project root.
+  localparam string CASES = "build/eco1/src/tests/cases/";
   localparam int RUN_WORKLOAD = 1;
   localparam int RUN_BOARDS = 2;
   localparam int RUN_STALLS = 3;
@@ -11,6 +13,7 @@
   localparam int RUN_DEGENERATE = 7;
   localparam int RUN_MBIST = 8;
   localparam int RUN_LIMITS = 9;
+  localparam int RUN_SCORE_MIN = 10;
 
   localparam int BEATS = 2048;
   localparam int JOB_WORDS = 12;
@@ -27,6 +30,7 @@
   localparam logic [13:0] ADDR_STATUS = 14'h008;
   localparam logic [13:0] ADDR_JOB = 14'h00C;
   localparam logic [13:0] ADDR_EDGE_MIN = 14'h010;
+  localparam logic [13:0] ADDR_SCORE_MIN = 14'h014;
   localparam logic [13:0] ADDR_ORIGIN = 14'h020;
   localparam logic [13:0] ADDR_NOMINAL_X = 14'h024;
   localparam logic [13:0] ADDR_NOMINAL_Y = 14'h028;
@@ -35,6 +39,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4652_4531;
   localparam logic [31:0] EDGE_MIN_RESET = 32'h0000_0200;
+  localparam logic [31:0] SCORE_MIN_RESET = 32'h0000_8000;
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] IRQ_ENABLE = 32'h2;
   localparam logic [31:0] BUSY = 32'h1;
@@ -176,14 +181,17 @@
   logic [31:0] template_words [4 * TEMPLATE_WORDS];
   logic [63:0] segment_words [MAX_SEGMENTS];
   logic [63:0] job_words [MAX_JOBS * JOB_WORDS];
+  int score_min_words [MAX_JOBS];          // one threshold a job, in job order
 
   initial begin
     foreach (segment_words[index]) segment_words[index] = '0;
     foreach (job_words[index]) job_words[index] = '0;
-    $readmemh("tests/cases/regions.hex", region_words);
-    $readmemh("tests/cases/templates.hex", template_words);
-    $readmemh("tests/cases/segments.hex", segment_words);
-    $readmemh("tests/cases/jobs.hex", job_words);
+    foreach (score_min_words[index]) score_min_words[index] = -1;
+    $readmemh({CASES, "regions.hex"}, region_words);
+    $readmemh({CASES, "templates.hex"}, template_words);
+    $readmemh({CASES, "segments.hex"}, segment_words);
+    $readmemh({CASES, "jobs.hex"}, job_words);
+    $readmemh({CASES, "score_min.hex"}, score_min_words);
   end
 
   function automatic logic [63:0] job_word(int job, int index);
@@ -215,11 +223,17 @@
     return |job_word(job, 1)[63:56];
   endfunction
 
+  function automatic logic [31:0] job_score_min(int job);
+    check(score_min_words[job] >= 0 && score_min_words[job] <= 32'hFFFF,
+          $sformatf("no SCORE_MIN for job %0d in %sscore_min.hex", job, CASES));
+    return 32'(score_min_words[job]) & 32'h0000_FFFF;
+  endfunction
+
   function automatic int find_job(int run, int position);
     for (int job = 0; job < MAX_JOBS; job++)
       if (job_word(job, 0)[7:0] == 8'(run) && job_word(job, 0)[15:8] == 8'(position))
         return job;
-    fail($sformatf("no job %0d of run %0d in tests/cases/jobs.hex", position, run));
+    fail($sformatf("no job %0d of run %0d in %sjobs.hex", position, run, CASES));
     return 0;
   endfunction
 
@@ -552,6 +566,7 @@
     expect_register(ADDR_CONTROL, 32'h0, {"CONTROL after ", what});
     expect_register(ADDR_JOB, 32'h0, {"JOB after ", what});
     expect_register(ADDR_EDGE_MIN, EDGE_MIN_RESET, {"EDGE_MIN after ", what});
+    expect_register(ADDR_SCORE_MIN, SCORE_MIN_RESET, {"SCORE_MIN after ", what});
     for (int slot = 0; slot < 4; slot++) begin
       expect_register(slot_address(ADDR_ORIGIN, slot), 32'h0, $sformatf("ORIGIN(%0d) after %s", slot, what));
       expect_register(slot_address(ADDR_NOMINAL_X, slot), 32'h0, $sformatf("NOMINAL_X(%0d) after %s", slot, what));
@@ -630,6 +645,7 @@
     logic [63:0] header = job_word(job, 0);
     write_register(ADDR_JOB, 32'(header[47:32]));
     write_register(ADDR_EDGE_MIN, 32'(header[63:48]));
+    write_register(ADDR_SCORE_MIN, job_score_min(job));
     for (int slot = 0; slot < 4; slot++) begin
       logic [63:0] geometry = job_word(job, 2 + slot);
       write_register(slot_address(ADDR_ORIGIN, slot), {4'h0, geometry[23:12], 4'h0, geometry[11:0]});
@@ -687,7 +703,7 @@
 
   task automatic run_jobs(int run);
     int count = jobs_in_run(run);
-    check(count > 0, $sformatf("run %0d has no jobs in tests/cases/jobs.hex", run));
+    check(count > 0, $sformatf("run %0d has no jobs in %sjobs.hex", run, CASES));
     for (int position = 0; position < count; position++)
       queue_segments(find_job(run, position));
     for (int position = 0; position < count; position++)
@@ -761,6 +777,7 @@
     registers.push_back('{ADDR_CONTROL, 32'h0, 32'h2});
     registers.push_back('{ADDR_JOB, 32'h0, 32'h0000_FF03});
     registers.push_back('{ADDR_EDGE_MIN, EDGE_MIN_RESET, 32'h0000_FFFF});
+    registers.push_back('{ADDR_SCORE_MIN, SCORE_MIN_RESET, 32'h0000_FFFF});
     for (int slot = 0; slot < 4; slot++) begin
       registers.push_back('{slot_address(ADDR_ORIGIN, slot), 32'h0, 32'h0FFF_0FFF});
       registers.push_back('{slot_address(ADDR_NOMINAL_X, slot), 32'h0, 32'h000F_FFFF});
@@ -811,7 +828,7 @@
     write_register(fine_address(1023), 32'h1357_9BDF);
 
     // unmapped addresses
-    unmapped = '{14'h014, 14'h018, 14'h01C, 14'h02C, 14'h05C, 14'h060, 14'h0FFC, 14'h1400, 14'h1FFC, 14'h3000, 14'h3FFC};
+    unmapped = '{14'h018, 14'h01C, 14'h02C, 14'h05C, 14'h060, 14'h0FFC, 14'h1400, 14'h1FFC, 14'h3000, 14'h3FFC};
     foreach (unmapped[index]) begin
       expect_read_error(unmapped[index], "unmapped read");
       expect_write_error(unmapped[index], 32'hFFFF_FFFF, "unmapped write");
@@ -857,6 +874,7 @@
       expect_write_error(ADDR_CONTROL, START, "START while a job runs");
       expect_write_error(ADDR_JOB, ~job_value, "JOB write while a job runs");
       expect_write_error(ADDR_EDGE_MIN, 32'h0000_0001, "EDGE_MIN write while a job runs");
+      expect_write_error(ADDR_SCORE_MIN, 32'h0000_7FFF, "SCORE_MIN write while a job runs");
       expect_write_error(slot_address(ADDR_ORIGIN, 0), ~origin, "ORIGIN write while a job runs");
       expect_write_error(slot_address(ADDR_NOMINAL_X, 0), ~nominal, "NOMINAL_X write while a job runs");
       expect_write_error(slot_address(ADDR_NOMINAL_Y, 3), 32'h0001_2345, "NOMINAL_Y write while a job runs");
@@ -868,6 +886,7 @@
       expect_register(ADDR_ID, ID_VALUE, "ID while a job runs");
       expect_register(ADDR_JOB, job_value, "JOB after a rejected write");
       expect_register(ADDR_EDGE_MIN, 32'(job_word(job, 0)[63:48]), "EDGE_MIN after a rejected write");
+      expect_register(ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN after a rejected write");
       expect_register(slot_address(ADDR_ORIGIN, 0), origin, "ORIGIN after a rejected write");
       expect_register(slot_address(ADDR_NOMINAL_X, 0), nominal, "NOMINAL_X after a rejected write");
       expect_register(slot_address(ADDR_NOMINAL_Y, 3), 32'(job_word(job, 5)[63:44]), "NOMINAL_Y after a rejected write");
@@ -1075,6 +1094,21 @@
              length + 4, length, okay, refused, dropped);
   endtask
 
+  // The first access that the core answers after a core reset must already read the reset value.
+  task automatic expect_score_min_reset(string what);
+    logic [31:0] data;
+    bit error;
+    bit done;
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      apb_transfer(1'b0, ADDR_SCORE_MIN, '0, data, error, done);
+      if (done && !error) begin
+        check_value(64'(data), 64'(SCORE_MIN_RESET), $sformatf("SCORE_MIN in the first access answered after %s", what));
+        return;
+      end
+    end
+    fail($sformatf("APB still answers PSLVERR long after %s", what));
+  endtask
+
   task automatic test_resets();
     int cut = find_job(RUN_RESETS, 0);
     int restart = find_job(RUN_RESETS, 1);
@@ -1087,6 +1121,7 @@
     // rst_n alone in region 1 of a board; the restarted job must skip the old board's regions 2 and 3
     prepare_templates(cut);
     configure_job(cut);
+    write_register(ADDR_SCORE_MIN, 32'h0000_3C5A);
     queue_segments(cut);
     queue_segments(restart);
     result_cycles.delete();
@@ -1144,6 +1179,17 @@
     write_register(ADDR_CONTROL, 32'h0);
     finish_job(restart, "job restarted after rst_n");
 
+    // SCORE_MIN kept through presetn alone, then cleared by rst_n alone
+    write_register(ADDR_SCORE_MIN, 32'h0000_A5C3);
+    #1.3;
+    pulse_apb_reset();
+    apb_transfer(1'b0, ADDR_SCORE_MIN, '0, rdata, error, done);
+    check(done && !error, "first access after presetn alone");
+    check_value(64'(rdata), 64'h0000_A5C3, "SCORE_MIN after presetn alone");
+    #2.1;
+    pulse_core_reset();
+    expect_score_min_reset("rst_n alone");
+
     // rst_n in the middle of a board's result beats
     // Beats that the input buffer holds are lost in a core reset, so each board that follows
     // a reset is queued only after it.
@@ -1185,6 +1231,7 @@
       longint taken;
       prepare_templates(first);
       configure_job(first);
+      write_register(ADDR_SCORE_MIN, 32'h0000_1E2D);
       queue_segments(first);
       write_register(ADDR_CONTROL, IRQ_ENABLE);
       start_job(first, START | IRQ_ENABLE);
@@ -1195,6 +1242,7 @@
       #5.1;
       pulse_both_resets();
       queue_segments(second);
+      expect_score_min_reset("both resets");
       wait_core_ready("both resets");
       expect_reset_values("both resets");
       check(!apb_irq, "apb_irq high after both resets");
@@ -1208,6 +1256,30 @@
     sweep_reset(1'b1, 1'b0);
   endtask
 
+  // SCORE_MIN
+  // Each job of the run holds its own threshold. The first job is also written a threshold that
+  // would fail every slot while it runs, which must be refused.
+  task automatic test_score_min();
+    int count = jobs_in_run(RUN_SCORE_MIN);
+    int job = find_job(RUN_SCORE_MIN, 0);
+    check(count > 0, $sformatf("run %0d has no jobs in %sjobs.hex", RUN_SCORE_MIN, CASES));
+    for (int position = 0; position < count; position++)
+      queue_segments(find_job(RUN_SCORE_MIN, position));
+
+    prepare_templates(job);
+    configure_job(job);
+    expect_register(ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN before START");
+    start_job(job);
+    expect_register(ADDR_STATUS, BUSY, "STATUS while a job runs");
+    expect_write_error(ADDR_SCORE_MIN, 32'h0000_7FFF, "SCORE_MIN write while a job runs");
+    expect_register(ADDR_SCORE_MIN, job_score_min(job), "SCORE_MIN after a rejected write");
+    wait_results(job, "score_min job 0");
+    finish_job(job, "score_min job 0");
+
+    for (int position = 1; position < count; position++)
+      run_job(find_job(RUN_SCORE_MIN, position), $sformatf("score_min job %0d", position));
+  endtask
+
   // MBIST
   localparam int MARCH_CYCLES = 5200;      // one March C- over 512 words, with margin
   localparam int DONE_FALL_CYCLES = 4;     // two synchroniser flops and the edge detector
@@ -1247,6 +1319,8 @@
     expect_read_error(fine_address(9), "FINE read while MBIST runs");
     expect_write_error(ADDR_EDGE_MIN, 32'h0000_0300, "EDGE_MIN write while MBIST runs");
     expect_register(ADDR_EDGE_MIN, 32'(job_word(find_job(RUN_MBIST, 0), 0)[63:48]), "EDGE_MIN after a write while MBIST runs");
+    expect_write_error(ADDR_SCORE_MIN, 32'h0000_7FFF, "SCORE_MIN write while MBIST runs");
+    expect_register(ADDR_SCORE_MIN, job_score_min(find_job(RUN_MBIST, 0)), "SCORE_MIN after a write while MBIST runs");
   endtask
 
   task automatic pulse_mbist_start();
@@ -1750,7 +1824,7 @@
     #0.5;
     pulse_both_resets();
     judging = 1'b1;
-    check(job_words[0] != 0, "tests/cases/jobs.hex not read");
+    check(job_words[0] != 0, {CASES, "jobs.hex not read"});
     check_probes();
     wait_core_ready("power-on reset");
 
@@ -1765,6 +1839,7 @@
       "limits": run_jobs(RUN_LIMITS);
       "mbist": test_mbist();
       "scan": test_scan();
+      "score_min": test_score_min();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
