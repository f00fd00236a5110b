--- a/design.json
+++ b/design.json
@@ -1,6 +1,6 @@
 {
   "top": "fre_top",
-  "files": ["rtl/*.sv"],
+  "files": ["build/eco2/src/rtl/*.sv"],
   "inc": [],
   "clocks": [
     {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
@@ -10,9 +10,9 @@
   "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
   "bench": {
     "top": "fre_tb",
-    "files": ["tb/fre_tb.sv"],
+    "files": ["build/eco2/src/tb/fre_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco2/src/tests/cases"],
     "seconds": 12,
     "plusargs": [
       "+test=workload",
@@ -26,11 +26,11 @@
       "+test=limits",
       "+test=mbist",
       "+test=scan",
-      "+test=score_min"
+      "+test=score_min,score_failed"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/fre_model.py",
+  "model": "build/eco2/src/model/fre_model.py",
   "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": null, "sdc": ["constraints/fre_func.sdc"]},
