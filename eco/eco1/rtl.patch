diff -ruN a/rtl/fre_ctrl.sv b/rtl/fre_ctrl.sv
--- a/rtl/fre_ctrl.sv
+++ b/rtl/fre_ctrl.sv
@@ -7,6 +7,7 @@
     input  logic            start,
     input  logic [1:0]      slots_minus_one,
     input  logic [3:0][1:0] template_type,
+    input  logic [15:0]     score_min,
     output logic            busy,
     output logic            job_done,          // pulse with job_failed
     output logic            job_failed,
@@ -73,6 +74,7 @@
     logic        beat_taken;
     logic        transform_open;
     logic [15:0] score_field;
+    logic        score_low;
 
     assign last_slot      = (slot == slots_minus_one);
     assign beat_taken     = beat_valid && beat_ready;
@@ -85,6 +87,9 @@
     // +1.0 (32768) has no Q1.15 code and is sent as 0x7FFF
     assign score_field = (!peak_score[16] && peak_score[15]) ? 16'h7FFF : peak_score[15:0];
 
+    // The test takes the score as the beat carries it, before a failure clears the beat
+    assign score_low = $signed(score_field) < $signed(score_min);
+
     // SEQUENCE
     always_ff @(posedge clk or negedge rst_sync_n) begin
         if (!rst_sync_n) begin
@@ -138,7 +143,7 @@
                 end
 
                 SEARCH: begin
-                    if (search_done && search_failed) begin
+                    if (search_done && (search_failed || score_low)) begin
                         slot_failed[slot] <= 1'b1;
                         beat_valid        <= 1'b1;
                         beat_error        <= 1'b1;
diff -ruN a/rtl/fre_regs.sv b/rtl/fre_regs.sv
--- a/rtl/fre_regs.sv
+++ b/rtl/fre_regs.sv
@@ -25,6 +25,7 @@
     output logic [1:0]       slots_minus_one,
     output logic [3:0][1:0]  template_type,
     output logic [15:0]      edge_min,
+    output logic [15:0]      score_min,
     output logic [3:0][11:0] origin_x,
     output logic [3:0][11:0] origin_y,
     output logic [3:0][19:0] nominal_x,
@@ -119,6 +120,10 @@
                     read_value = {16'd0, edge_min};
                     locked     = req_write;
                 end
+                5'd5: begin
+                    read_value = {16'd0, score_min};
+                    locked     = req_write;
+                end
                 default: mapped = 1'b0;
             endcase
         end else if (is_memory) begin
@@ -205,6 +210,7 @@
             slots_minus_one <= '0;
             template_type   <= '0;
             edge_min        <= 16'h0200;
+            score_min       <= 16'h8000;
             origin_x        <= '0;
             origin_y        <= '0;
             nominal_x       <= '0;
@@ -227,6 +233,7 @@
                         template_type   <= req_wdata[15:8];
                     end
                     5'd4: edge_min <= req_wdata[15:0];
+                    5'd5: score_min <= req_wdata[15:0];
                     default: ;
                 endcase
             end
diff -ruN a/rtl/fre_top.sv b/rtl/fre_top.sv
--- a/rtl/fre_top.sv
+++ b/rtl/fre_top.sv
@@ -87,6 +87,7 @@
     logic [1:0]       slots_minus_one;
     logic [3:0][1:0]  template_type;
     logic [15:0]      edge_min;
+    logic [15:0]      score_min;
     logic [3:0][11:0] origin_x;
     logic [3:0][11:0] origin_y;
     logic [3:0][19:0] nominal_x;
@@ -151,6 +152,7 @@
         .slots_minus_one (slots_minus_one),
         .template_type   (template_type),
         .edge_min        (edge_min),
+        .score_min       (score_min),
         .origin_x        (origin_x),
         .origin_y        (origin_y),
         .nominal_x       (nominal_x),
@@ -213,6 +215,7 @@
         .start             (job_start),
         .slots_minus_one   (slots_minus_one),
         .template_type     (template_type),
+        .score_min         (score_min),
         .busy              (job_busy),
         .job_done          (job_done),
         .job_failed        (job_failed),
