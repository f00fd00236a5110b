diff -ru a/rtl/fre_ctrl.sv b/rtl/fre_ctrl.sv
--- a/rtl/fre_ctrl.sv
+++ b/rtl/fre_ctrl.sv
@@ -11,6 +11,7 @@
     output logic            busy,
     output logic            job_done,          // pulse with job_failed
     output logic            job_failed,
+    output logic            score_fail_set,    // a fiducial failed its score test
 
     // INGEST
     output logic            ingest_start,
@@ -90,6 +91,9 @@
     // The test takes the score as the beat carries it, before a failure clears the beat
     assign score_low = $signed(score_field) < $signed(score_min);
 
+    // A flat template fails the search with a peak of 0, which is no score failure
+    assign score_fail_set = (state == SEARCH) && search_done && score_low && !search_failed;
+
     // SEQUENCE
     always_ff @(posedge clk or negedge rst_sync_n) begin
         if (!rst_sync_n) begin
diff -ru a/rtl/fre_regs.sv b/rtl/fre_regs.sv
--- a/rtl/fre_regs.sv
+++ b/rtl/fre_regs.sv
@@ -17,6 +17,7 @@
     input  logic             job_busy,
     input  logic             job_done,       // pulse with job_failed
     input  logic             job_failed,
+    input  logic             score_fail_set,
     input  logic             mbist_busy,
     output logic             start,
     output logic             irq,
@@ -63,6 +64,7 @@
     logic        irq_enable;
     logic        done;
     logic        failed;
+    logic        score_failed;
     logic [31:0] fine_data;
     logic        fine_high;
     logic        fine_low;
@@ -111,7 +113,8 @@
                     read_value = {30'd0, irq_enable, 1'b0};
                     locked     = req_write && req_wdata[0];
                 end
-                5'd2:    read_value = {28'd0, mbist_busy, failed, done, job_busy};
+                // SCORE_FAILED reads on a read access alone
+                5'd2:    read_value = {27'd0, score_failed && !req_write, mbist_busy, failed, done, job_busy};
                 5'd3: begin
                     read_value = {16'd0, template_type, 6'd0, slots_minus_one};
                     locked     = req_write;
@@ -244,19 +247,22 @@
     // A job's DONE wins over a write-one-to-clear in the same cycle.
     always_ff @(posedge clk or negedge rst_sync_n) begin
         if (!rst_sync_n) begin
-            start  <= 1'b0;
-            done   <= 1'b0;
-            failed <= 1'b0;
-            irq    <= 1'b0;
+            start        <= 1'b0;
+            done         <= 1'b0;
+            failed       <= 1'b0;
+            score_failed <= 1'b0;
+            irq          <= 1'b0;
         end else begin
             start <= write_start;
             irq   <= irq_enable & done;
             if (write_start) begin
-                done   <= 1'b0;
-                failed <= 1'b0;
+                done         <= 1'b0;
+                failed       <= 1'b0;
+                score_failed <= 1'b0;
             end else begin
-                done   <= job_done | (done & !(write_status && req_wdata[1]));
-                failed <= (job_done & job_failed) | (failed & !(write_status && req_wdata[2]));
+                done         <= job_done | (done & !(write_status && req_wdata[1]));
+                failed       <= (job_done & job_failed) | (failed & !(write_status && req_wdata[2]));
+                score_failed <= score_fail_set | (score_failed & !(write_status && req_wdata[4]));
             end
         end
     end
diff -ru a/rtl/fre_top.sv b/rtl/fre_top.sv
--- a/rtl/fre_top.sv
+++ b/rtl/fre_top.sv
@@ -83,6 +83,7 @@
     logic             job_busy;
     logic             job_done;
     logic             job_failed;
+    logic             score_fail_set;
     logic             mbist_busy;
     logic [1:0]       slots_minus_one;
     logic [3:0][1:0]  template_type;
@@ -146,6 +147,7 @@
         .job_busy        (job_busy),
         .job_done        (job_done),
         .job_failed      (job_failed),
+        .score_fail_set  (score_fail_set),
         .mbist_busy      (mbist_busy),
         .start           (job_start),
         .irq             (irq),
@@ -219,6 +221,7 @@
         .busy              (job_busy),
         .job_done          (job_done),
         .job_failed        (job_failed),
+        .score_fail_set    (score_fail_set),
         .ingest_start      (ingest_start),
         .hunt_board        (hunt_board),
         .region_done       (region_done),
